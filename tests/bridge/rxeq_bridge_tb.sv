`timescale 1ns/1fs
module rxeq_bridge_tb;
    real core_period;
    real core_start;
    int phase;
    int errors = 0;
    int checks = 0;

    logic hclk = 0;
    logic clk_core = 0;
    logic hresetn = 0;
    logic core_reset = 1;

    logic        hsel = 0;
    logic [11:0] haddr = 0;
    logic [1:0]  htrans = 0;
    logic        hwrite = 0;
    logic [2:0]  hsize = 2;
    logic [31:0] hwdata = 0;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;

    logic        core_req_valid;
    logic [11:0] core_req_addr;
    logic        core_req_write;
    logic [31:0] core_req_wdata;
    logic        core_rsp_valid = 0;
    logic [31:0] core_rsp_rdata = 0;
    logic        core_rsp_error = 0;

    rxeq_ahb_slave dut (
        .hclk(hclk), .hresetn(hresetn), .ahb_hsel(hsel), .ahb_haddr(haddr), .ahb_htrans(htrans),
        .ahb_hwrite(hwrite), .ahb_hsize(hsize), .ahb_hburst(3'd0), .ahb_hprot(4'd3),
        .ahb_hwdata(hwdata), .ahb_hready(hreadyout), .ahb_hrdata(hrdata),
        .ahb_hreadyout(hreadyout), .ahb_hresp(hresp),
        .clk_core(clk_core), .core_reset(core_reset),
        .core_req_valid(core_req_valid), .core_req_addr(core_req_addr),
        .core_req_write(core_req_write), .core_req_wdata(core_req_wdata),
        .core_rsp_valid(core_rsp_valid), .core_rsp_rdata(core_rsp_rdata),
        .core_rsp_error(core_rsp_error));

    initial begin
        forever #1.25 hclk = ~hclk;
    end
    // The speed grade's clk_core period comes from run.sh, so a run without it stops here.
    initial begin
        if (!$value$plusargs("core_period_ns=%f", core_period) || core_period <= 0.0) begin
            $display("BRIDGE FAIL no +core_period_ns");
            $finish;
        end
        if (!$value$plusargs("phase=%d", phase)) phase = 0;
        core_start = 0.25 * phase;
        #(core_start);
        forever #(core_period / 2) clk_core = ~clk_core;
    end

    // clk_core period as run, from its last two rising edges
    realtime last_core_edge = 0.0;
    real measured_period = 0.0;
    always @(posedge clk_core) begin
        if (last_core_edge > 0.0) measured_period = $realtime - last_core_edge;
        last_core_edge = $realtime;
    end

    task automatic fail(input string message);
        errors++;
        $display("FAIL t=%0t phase=%0d: %s", $time, phase, message);
    endtask

    // core register stand-in
    logic [31:0] storage [0:63];
    int          applied_tag [0:63];
    bit          launched [0:65535];
    realtime     address_time [0:65535];
    real         max_latency = 0;
    bit          issued [0:65535];
    logic [11:0] launch_addr_of [0:65535];
    bit          launch_write_of [0:65535];
    int          busy = 0;
    int          countdown = 0;
    logic [11:0] pending_addr;
    logic        pending_write;
    logic [31:0] pending_wdata;
    int          spurious = 0;
    int          replays = 0;

    function automatic logic [31:0] echo_value(input logic [11:0] addr, input logic [31:0] tag);
        return tag ^ 32'h5A5A_0000 ^ {20'd0, addr};
    endfunction

    always @(posedge clk_core) begin
        core_rsp_valid <= 0;
        if (core_reset) begin
            busy = 0;
        end else begin
            if (core_req_valid) begin
                int tag;
                tag = core_req_wdata[15:0];
                if (busy) fail("second request while one is outstanding");
                if (core_req_wdata[31:16] != 16'hC0DE || !launched[tag]) begin
                    spurious++;
                    fail($sformatf("spurious core request addr=%h wdata=%h", core_req_addr, core_req_wdata));
                end else if (issued[tag]) begin
                    replays++;
                    fail($sformatf("replayed request tag=%0d", tag));
                end else if (launch_addr_of[tag] != core_req_addr || launch_write_of[tag] != core_req_write) begin
                    fail($sformatf("request fields differ from launch tag=%0d", tag));
                end
                issued[tag] = 1;
                if (launched[tag]) begin
                    real latency;
                    // core_req_valid is seen in the cycle after this edge
                    latency = ($realtime - address_time[tag]) / core_period;
                    if (latency > max_latency) max_latency = latency;
                    if (latency > 16.0) fail($sformatf("request latency %0.2f core cycles", latency));
                end
                busy = 1;
                countdown = $urandom % 12;
                pending_addr = core_req_addr;
                pending_write = core_req_write;
                pending_wdata = core_req_wdata;
            end else if (busy) begin
                if (countdown == 0) begin
                    busy = 0;
                    core_rsp_valid <= 1;
                    core_rsp_error <= (pending_addr == 12'hFFC);
                    core_rsp_rdata <= 32'hDEAD_BEEF;
                    if (pending_addr >= 12'h100 && pending_addr < 12'h200) begin
                        if (pending_write) begin
                            storage[pending_addr[7:2]] = pending_wdata;
                            applied_tag[pending_addr[7:2]] = pending_wdata[15:0];
                        end else begin
                            core_rsp_rdata <= storage[pending_addr[7:2]];
                        end
                    end else if (!pending_write) begin
                        core_rsp_rdata <= echo_value(pending_addr, pending_wdata);
                    end
                end else begin
                    countdown--;
                end
            end
        end
    end

    // launch monitor: the request toggle of the bridge flipped
    logic last_toggle;
    always @(posedge hclk) begin
        #0.01;
        if (dut.bridge.request_toggle !== last_toggle && last_toggle !== 1'bx && dut.bridge.request_toggle == !last_toggle
            && !(dut.bridge.request_toggle == 0 && dut.bridge.host_clear)) begin
            launched[dut.bridge.hold_wdata[15:0]] = 1;
            launch_addr_of[dut.bridge.hold_wdata[15:0]] = dut.bridge.hold_addr;
            launch_write_of[dut.bridge.hold_wdata[15:0]] = dut.bridge.hold_write;
        end
        last_toggle = dut.bridge.request_toggle;
    end

    // hresetn low: HREADYOUT high and HRESP low from two cycles after the fall
    int low_cycles = 0;
    always @(negedge hclk) begin
        if (!hresetn) begin
            low_cycles++;
            if (low_cycles >= 2) begin
                checks++;
                if (hreadyout !== 1 || hresp !== 0) fail("HREADYOUT/HRESP wrong during hresetn low");
            end
        end else begin
            low_cycles = 0;
        end
    end

    int odd_even;
    int delay_step;

    // bridge up within 16 hclk cycles once both resets are released
    int down_cycles = 0;
    int max_down_cycles = 0;
    bit core_reset_event = 0;
    bit waiting_up = 0;
    bit down_seen = 0;
    always @(posedge clk_core) if (core_reset) core_reset_event = 1;
    always @(posedge hclk) begin
        if (!hresetn || core_reset || core_reset_event) begin
            down_cycles = 0;
            waiting_up = 1;
            down_seen = 0;
            core_reset_event = 0;
        end else if (waiting_up) begin
            if (dut.bridge_up !== 1) down_seen = 1;
            if (dut.bridge_up === 1 && down_seen) begin
                waiting_up = 0;
                if (down_cycles > max_down_cycles) max_down_cycles = down_cycles;
                if (down_cycles > 16) fail($sformatf("bridge up %0d hclk cycles after both resets released", down_cycles));
            end
            down_cycles++;
        end
    end

    // control outputs known from two cycles into reset
    int hclk_edges = 0;
    int core_edges = 0;
    always @(negedge hclk) begin
        hclk_edges++;
        if (hclk_edges > 2 && (^{hreadyout, hresp} === 1'bx)) fail("unknown HREADYOUT/HRESP");
        if (hclk_edges > 4 && (^{dut.bridge_up, dut.core_in_reset} === 1'bx)) fail("unknown status");
    end
    always @(negedge clk_core) begin
        core_edges++;
        if (core_edges > 2 && core_req_valid === 1'bx) fail("unknown core_req_valid");
    end

    // no core request while core_reset is high
    always @(posedge clk_core) begin
        if (core_reset && core_req_valid === 1 && dut.bridge.core_reset_flag) fail("request during core reset");
    end

    // AHB master
    int max_up_cycles = 0;
    int tag_counter = 1;
    int okay_count = 0;
    int error_count = 0;

    // Start at the current hclk cycle (called just after a posedge); the address phase is
    // sampled at the next edge. Returns resp 0 OKAY, 1 ERROR, 2 not taken (hresetn low).
    task automatic transfer(input logic [11:0] addr, input bit write, input logic [2:0] size,
                            output int resp, output logic [31:0] rdata, output int tag);
        bit first_error;
        bit abandoned;
        tag = tag_counter++;
        abandoned = 0;
        #0.2;
        hsel = 1;
        haddr = addr;
        htrans = 2'b10;
        hwrite = write;
        hsize = size;
        @(posedge hclk);
        address_time[tag[15:0]] = $realtime;
        #0.2;
        hsel = 0;
        htrans = 0;
        hwdata = {16'hC0DE, tag[15:0]};
        first_error = 0;
        forever begin
            @(negedge hclk);
            if (!hresetn) abandoned = 1;
            if (abandoned) begin
                if (hreadyout === 1) begin
                    resp = 2;
                    rdata = hrdata;
                    @(posedge hclk);
                    break;
                end
            end else if (hresp === 1 && hreadyout === 0) begin
                if (first_error) fail("ERROR first cycle repeated");
                first_error = 1;
            end else if (hreadyout === 1) begin
                if (first_error && hresp !== 1) fail("ERROR second cycle missing");
                if (!first_error && hresp === 1) fail("one-cycle ERROR");
                resp = hresp ? 1 : 0;
                rdata = hrdata;
                @(posedge hclk);
                break;
            end else if (hreadyout !== 0 || hresp !== 0) begin
                fail("unknown response signals");
            end else if (first_error) begin
                fail("ERROR first cycle not followed by second");
            end
        end
        if (!hresetn) abandoned = 1;
        if (abandoned) resp = 2;
        if (resp == 0) okay_count++; else if (resp == 1) error_count++;
    endtask

    task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input int want);
        int resp; logic [31:0] rdata; int tag;
        transfer(addr, 0, 2, resp, rdata, tag);
        checks++;
        if (resp != want) fail($sformatf("read %h resp %0d want %0d", addr, resp, want));
        else if (resp == 0 && rdata !== value) fail($sformatf("read %h data %h want %h", addr, rdata, value));
    endtask

    task automatic expect_error(input logic [11:0] addr, input bit write, input logic [2:0] size);
        int resp; logic [31:0] rdata; int tag;
        transfer(addr, write, size, resp, rdata, tag);
        checks++;
        if (resp != 1) fail($sformatf("access %h write=%0d size=%0d not ERROR", addr, write, size));
        if (issued[tag]) fail("refused access reached the core");
    endtask

    task automatic core_write(input logic [11:0] addr, output int resp);
        logic [31:0] rdata; int tag;
        transfer(addr, 1, 2, resp, rdata, tag);
        checks++;
        if (resp == 0) begin
            if (addr < 12'h200 && applied_tag[addr[7:2]] != tag) fail($sformatf("OKAY write %h tag %0d not applied (%0d)", addr, tag, applied_tag[addr[7:2]]));
            if (!issued[tag]) fail("OKAY write never issued");
        end
    endtask

    // Echo read: OKAY data must belong to this very transfer
    task automatic echo_read(input logic [11:0] addr, output int resp);
        logic [31:0] rdata; int tag;
        transfer(addr, 0, 2, resp, rdata, tag);
        checks++;
        if (resp == 0 && rdata !== echo_value(addr, {16'hC0DE, tag[15:0]}))
            fail($sformatf("stale or wrong read data %h at %h (tag %0d)", rdata, addr, tag));
    endtask

    task automatic storage_read(input logic [11:0] addr, output int resp);
        logic [31:0] rdata; int tag;
        transfer(addr, 0, 2, resp, rdata, tag);
        checks++;
        if (resp == 0 && rdata !== storage[addr[7:2]]) fail($sformatf("storage read %h got %h want %h", addr, rdata, storage[addr[7:2]]));
    endtask

    task automatic wait_bridge_up(input int limit);
        int count = 0;
        while (dut.bridge_up !== 1) begin
            @(posedge hclk);
            count++;
            if (count > 200) begin fail("bridge never came up"); return; end
        end
        checks++;
        if (count > limit) fail($sformatf("bridge up after %0d hclk cycles (limit %0d)", count, limit));
        if (count > max_up_cycles) max_up_cycles = count;
    endtask

    task automatic release_core_reset;
        @(posedge clk_core);
        #0.1;
        core_reset = 0;
    endtask

    // First access after a core reset ends, then wait for the bridge, then one at once
    task automatic after_core_reset;
        int resp;
        release_core_reset();
        @(posedge hclk);
        echo_read(12'h204, resp);
        wait_bridge_up(16 - 1);
        echo_read(12'h208, resp);
        checks++;
        if (resp != 0) fail("access right after bridge up not OKAY");
        expect_read(12'h004, 32'h1, 0);
    endtask

    task automatic some_transfers(input int count);
        int resp;
        for (int i = 0; i < count; i++) begin
            if (i % 2) core_write(12'h100 + 4 * (i % 8), resp); else echo_read(12'h200 + 4 * i, resp);
            if (resp != 0) fail("plain transfer not OKAY");
        end
    endtask

    initial begin
        int resp;
        int seed;
        for (int i = 0; i < 64; i++) begin storage[i] = 0; applied_tag[i] = 0; end
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

        // power-up, optionally with hresetn released first and a short core reset
        if ($test$plusargs("early_host")) begin
            @(posedge hclk);
            #0.2 hresetn = 1;
            repeat (2) @(posedge clk_core);
            #0.1 core_reset = 0;
            @(posedge hclk);
        end else begin
            repeat (6) @(posedge clk_core);
            #0.1 core_reset = 0;
            repeat (3) @(posedge hclk);
            #0.2 hresetn = 1;
        end
        // access whose address phase is sampled at the second edge after the release
        expect_read(12'h000, 32'h5258_4551, 0);
        echo_read(12'h200, resp);
        wait_bridge_up(16);

        // normal traffic
        expect_read(12'h000, 32'h5258_4551, 0);
        expect_read(12'h004, 32'h1, 0);
        for (int i = 0; i < 8; i++) begin
            core_write(12'h100 + 4 * i, resp);
            if (resp != 0) fail("core write not OKAY");
        end
        for (int i = 0; i < 8; i++) begin
            storage_read(12'h100 + 4 * i, resp);
            if (resp != 0) fail("core read not OKAY");
        end
        for (int i = 0; i < 4; i++) begin
            echo_read(12'h300 + 4 * i, resp);
            if (resp != 0) fail("echo read not OKAY");
        end

        // refused accesses
        expect_error(12'h000, 0, 1);
        expect_error(12'h000, 0, 3);
        expect_error(12'h102, 0, 2);
        expect_error(12'h101, 1, 2);
        expect_error(12'h000, 1, 2);
        expect_error(12'h004, 1, 2);
        expect_error(12'h008, 0, 2);
        expect_error(12'h0FC, 1, 2);
        expect_error(12'h0FC, 0, 2);
        begin
            int r; logic [31:0] d; int t;
            transfer(12'hFFC, 0, 2, r, d, t);
            checks++;
            if (r != 1 || !issued[t]) fail("core error read");
            transfer(12'hFFC, 1, 2, r, d, t);
            checks++;
            if (r != 1 || !issued[t]) fail("core error write");
        end
        expect_read(12'h000, 32'h5258_4551, 0);

        // hresetn alone in mid-access, odd and even counts, fall time swept
        for (delay_step = 0; delay_step < 24; delay_step++) begin
            for (odd_even = 0; odd_even < 2; odd_even++) begin
                some_transfers(1 + odd_even + (delay_step % 3));
                fork
                    begin
                        if (delay_step % 2) core_write(12'h100 + 4 * (delay_step % 8), resp);
                        else echo_read(12'h240, resp);
                    end
                    begin
                        #(0.37 * delay_step + 0.05);
                        hresetn = 0;
                    end
                join
                if (!hresetn) begin
                    repeat ((delay_step % 4) + 1) @(posedge hclk);
                end
                #0.2 hresetn = 1;
                // first transfer after the release: ID read, then a core access
                expect_read(12'h000, 32'h5258_4551, 0);
                echo_read(12'h244, resp);
                wait_bridge_up(16);
                echo_read(12'h248, resp);
                checks++;
                if (resp != 0) fail("access right after bridge up not OKAY (hresetn)");
                storage_read(12'h100 + 4 * (delay_step % 8), resp);
            end
        end

        // a core access as the first transfer after hresetn rises
        @(posedge hclk);
        #0.2 hresetn = 0;
        repeat (30) @(posedge hclk);
        #0.2 hresetn = 1;
        echo_read(12'h250, resp);
        checks++;
        if (resp != 1) fail("core access with bridge down after hresetn not ERROR");
        wait_bridge_up(16);

        // core_reset alone in mid-access, odd and even counts, time swept, several lengths
        for (delay_step = 0; delay_step < 40; delay_step++) begin
            for (odd_even = 0; odd_even < 2; odd_even++) begin
                some_transfers(1 + odd_even + (delay_step % 3));
                fork
                    begin
                        if (delay_step % 2) core_write(12'h100 + 4 * (delay_step % 8), resp);
                        else echo_read(12'h260, resp);
                    end
                    begin
                        #(0.29 * delay_step + 0.05);
                        @(posedge clk_core);
                        #0.1 core_reset = 1;
                    end
                join
                repeat ((delay_step % 5 == 0) ? 0 : (delay_step % 5 == 1) ? 1 : (delay_step % 5 == 2) ? 3 : 20) @(posedge clk_core);
                after_core_reset();
                storage_read(12'h100 + 4 * (delay_step % 8), resp);
            end
        end

        // core_reset while idle after odd and even counts, then traffic at once
        for (delay_step = 0; delay_step < 20; delay_step++) begin
            some_transfers(1 + (delay_step % 2));
            @(posedge clk_core);
            #0.1 core_reset = 1;
            repeat (delay_step % 4) @(posedge clk_core);
            release_core_reset();
            for (int i = 0; i < 12; i++) echo_read(12'h280 + 4 * i, resp);
        end

        // both resets together
        for (delay_step = 0; delay_step < 6; delay_step++) begin
            some_transfers(1 + (delay_step % 2));
            fork
                echo_read(12'h2C0, resp);
                begin
                    #(0.6 * delay_step);
                    hresetn = 0;
                    @(posedge clk_core);
                    #0.1 core_reset = 1;
                end
            join
            repeat (8) @(posedge hclk);
            release_core_reset();
            @(posedge hclk);
            #0.2 hresetn = 1;
            wait_bridge_up(16);
            for (int i = 0; i < 4; i++) begin
                echo_read(12'h2C4 + 4 * i, resp);
                if (resp != 0) fail("not OKAY after both resets");
            end
        end

        repeat (20) @(posedge hclk);
        $display("phase=%0d checks=%0d okay=%0d error=%0d max_up=%0d max_down=%0d max_latency=%0.2f spurious=%0d replays=%0d",
                 phase, checks, okay_count, error_count, max_up_cycles, max_down_cycles, max_latency, spurious, replays);
        if (errors == 0) $display("BRIDGE PASS phase=%0d core_period_ns=%0.4f", phase, measured_period);
        else $display("BRIDGE FAIL phase=%0d core_period_ns=%0.4f errors=%0d", phase, measured_period, errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("BRIDGE FAIL watchdog");
        $finish;
    end
endmodule
