// Sequencer turns, alone at the module ports, up to LMS turns beyond 65,535 visits
`timescale 1ps/1ps
module rxeq_sequencer_tb;
    localparam int PERIOD = 904;
    localparam int VISIT = 50;
    localparam int RESET_CYCLES = 4;
    localparam int IDLE = 0;
    localparam int THR = 1;
    localparam int LMS = 2;

    logic        clk_core = 1'b0;
    logic        core_reset = 1'b1;
    logic        thr_run = 1'b0;
    logic        lms_run = 1'b0;
    logic [7:0]  settle = 8'd0;
    logic [7:0]  thr_passes = 8'd1;
    logic [15:0] lms_visits = 16'd1;
    logic [8:0]  visit_offset;
    logic [8:0]  closing_offset;
    logic        net_closed;
    logic        thr_active;
    logic        lms_active;
    logic        clear_pass;
    logic [3:0]  visit_tile;
    logic [2:0]  round;
    logic [15:0] cnt_enable;
    logic [15:0] lms_enable;

    rxeq_sequencer dut (
        .clk_core(clk_core), .core_reset(core_reset), .thr_run(thr_run), .lms_run(lms_run),
        .settle(settle), .thr_passes(thr_passes), .lms_visits(lms_visits),
        .visit_offset(visit_offset), .closing_offset(closing_offset), .net_closed(net_closed),
        .thr_active(thr_active), .lms_active(lms_active), .clear_pass(clear_pass),
        .visit_tile(visit_tile), .round(round), .cnt_enable(cnt_enable),
        .lms_enable(lms_enable));

    always #(PERIOD / 2) clk_core = !clk_core;

    // Scenario settings
    bit both_loops;
    int passes_setting;
    int lms_setting;
    int thr_after;
    int thr_offset;
    int last_visit;
    int cycle_limit;

    int errors = 0;
    int checks = 0;

    task automatic fail(input int core_cycle, input string message);
        errors++;
        if (errors <= 20) begin
            $display("FAIL core cycle %0d: %s", core_cycle, message);
        end
    endtask

    // Expected state by visit of the turn sequence
    function automatic int turn_of(input int visit);
        int period;
        if (both_loops) begin
            period = 16 * (1 + passes_setting) + lms_setting;
            return (visit % period < 16 * (1 + passes_setting)) ? THR : LMS;
        end
        return (visit <= thr_after) ? LMS : THR;
    endfunction

    function automatic int tile_of(input int visit);
        if (both_loops) begin
            return (visit % (16 * (1 + passes_setting) + lms_setting)) % 16;
        end
        return (visit - thr_after - 1) % 16;
    endfunction

    function automatic bit clear_of(input int visit);
        if (both_loops) begin
            return (visit % (16 * (1 + passes_setting) + lms_setting)) < 16;
        end
        return (visit - thr_after - 1) < 16;
    endfunction

    function automatic int round_of(input int visit);
        int period;
        int position;
        int done;
        if (!both_loops) begin
            return 0;
        end
        period = 16 * (1 + passes_setting) + lms_setting;
        position = visit % period;
        done = (visit / period) * passes_setting;
        if (position >= 16) begin
            done += ((position - 16) / 16 < passes_setting) ? (position - 16) / 16 : passes_setting;
        end
        return (done < 6) ? done : 6;
    endfunction

    function automatic string turn_name(input int turn);
        return (turn == THR) ? "threshold" : (turn == LMS) ? "LMS" : "idle";
    endfunction

    int core;
    int first_boundary = -1;
    int visit;
    int offset;
    int turn;
    int previous_turn = IDLE;
    int turn_two_back = IDLE;

    initial begin
        both_loops = $test$plusargs("both");
        if (!$value$plusargs("passes=%d", passes_setting)) passes_setting = 1;
        if (!$value$plusargs("lms_visits=%d", lms_setting)) lms_setting = 65535;
        if (!$value$plusargs("thr_after=%d", thr_after)) thr_after = 65600;
        if (!$value$plusargs("thr_offset=%d", thr_offset)) thr_offset = 25;
        if (!$value$plusargs("visits=%d", last_visit)) last_visit = thr_after + 5;
        cycle_limit = RESET_CYCLES + 200 + VISIT * (last_visit + 1);

        thr_passes = passes_setting[7:0];
        lms_visits = lms_setting[15:0];
        lms_run = 1'b1;
        thr_run = both_loops;

        for (int cycle = 0; cycle < cycle_limit; cycle++) begin
            @(posedge clk_core);
            #(PERIOD / 4);

            // Drive
            core_reset = (cycle < RESET_CYCLES);
            core = cycle - RESET_CYCLES;
            if (first_boundary >= 0) begin
                visit = (core - first_boundary) / VISIT;
                offset = (core - first_boundary) % VISIT;
                if (!both_loops && visit == thr_after && offset == thr_offset) begin
                    thr_run = 1'b1;
                end
            end
            #(PERIOD / 2);

            // Sample
            if (core < 0) begin
                continue;
            end

            // The length of visit 0 depends on which settling time the timer takes at reset, so
            // we find the first boundary from visit_offset instead of placing it at cycle 50.
            if (first_boundary < 0) begin
                if (core == 0) begin
                    checks++;
                    if (visit_offset !== 9'd0) begin
                        fail(core, $sformatf("visit offset %0d in core cycle 0", visit_offset));
                    end
                end else if (visit_offset === 9'd0) begin
                    first_boundary = core;
                    $display("first boundary in core cycle %0d", core);
                end else if (core > 300) begin
                    fail(core, "no visit boundary");
                    break;
                end
            end
            if (first_boundary < 0) begin
                turn = IDLE;
            end else begin
                visit = (core - first_boundary) / VISIT;
                offset = (core - first_boundary) % VISIT;
                if (visit > last_visit) begin
                    break;
                end
                turn = turn_of(visit);
                checks++;
                if (visit_offset !== 9'(offset)) begin
                    fail(core, $sformatf("visit %0d: offset %0d, expected %0d",
                        visit, visit_offset, offset));
                end
            end

            // Turn and its enables
            checks++;
            if (thr_active !== (turn == THR) || lms_active !== (turn == LMS)) begin
                fail(core, $sformatf("visit %0d offset %0d: %s turn expected, thr_active %b lms_active %b",
                    visit, offset, turn_name(turn), thr_active, lms_active));
            end
            checks++;
            if (cnt_enable !== {16{turn_two_back == THR}} || lms_enable !== {16{turn_two_back == LMS}}) begin
                fail(core, $sformatf("visit %0d offset %0d: cnt_enable %h lms_enable %h for a %s turn two cycles back",
                    visit, offset, cnt_enable, lms_enable, turn_name(turn_two_back)));
            end
            turn_two_back = previous_turn;
            previous_turn = turn;

            // Threshold turn progress
            if (turn == THR && thr_active === 1'b1) begin
                checks++;
                if (visit_tile !== 4'(tile_of(visit)) || clear_pass !== clear_of(visit)) begin
                    fail(core, $sformatf("visit %0d: tile %0d clear pass %b, expected tile %0d clear pass %b",
                        visit, visit_tile, clear_pass, tile_of(visit), clear_of(visit)));
                end
            end
            if (first_boundary >= 0 && offset >= VISIT / 2) begin
                checks++;
                if (round !== 3'(round_of(visit))) begin
                    fail(core, $sformatf("visit %0d: round %0d, expected %0d",
                        visit, round, round_of(visit)));
                end
            end
        end

        if (first_boundary < 0 || visit < last_visit) begin
            fail(core, $sformatf("run stopped in visit %0d of %0d", visit, last_visit));
        end
        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("SEQUENCER PASS");
        end
        $finish;
    end
endmodule
