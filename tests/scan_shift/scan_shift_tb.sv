// Scan shift of every chain with scan_en high and both clocks at the 10 ns test period
`timescale 1ns/1ps

module scan_shift_tb;
    localparam int WIDTH = `SCAN_WIDTH;
    localparam real HALF_PERIOD = 5.0;

    reg clock = 1'b0;
    reg [WIDTH-1:0] scan_in = '0;
    wire [WIDTH-1:0] scan_out;
    reg [31:0] word;
    integer cycles;
    integer seed;
    integer cycle;
    integer chain;
    integer log;
    reg [1023:0] log_path;

    // Functional inputs are left open, so any dependence of the shift path on them shows up as X.
`ifdef BUS_CLOCK
    `DESIGN dut (
        .clk_core (clock),
        .hclk     (clock),
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`else
    `DESIGN dut (
        .clk_core (clock),
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            $display("SCAN-SHIFT ERROR no +cycles");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("log=%s", log_path)) begin
            log_path = "scan_shift.log";
        end
        log = $fopen(log_path, "w");

        // Each line holds scan_in and scan_out just before a rising edge.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < WIDTH; chain = chain + 1) begin
                word = $random(seed);
                scan_in[chain] = word[31];
            end
            #(HALF_PERIOD - 1.0);
            $fdisplay(log, "%b %b", scan_in, scan_out);
            #1.0 clock = 1'b1;
            #HALF_PERIOD clock = 1'b0;
        end

        $fclose(log);
        $display("SCAN-SHIFT DONE %0d cycles", cycles);
        $finish;
    end
endmodule
