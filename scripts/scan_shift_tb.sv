`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int CYCLES = 1000;
  localparam real HALF_PERIOD = 5.0;          // SCK, 100 MHz

  reg shift_clock = 1'b0;
  reg scan_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  scan_shift_dut u_dut (
    .shift_clock(shift_clock),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERN
  // One 32-bit LFSR per chain (taps 32, 22, 2, 1), each from its own seed.
  reg [31:0] lfsr [0:CHAINS-1];

  integer chain;
  integer cycle;
  integer trace;
  string trace_name;

  initial begin
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $display("scan_shift_tb: no +trace file given");
      $finish;
    end
    trace = $fopen(trace_name, "w");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 32'h1234_5679 + chain * 32'h9e37_79b9;
    end

    // The clock stays low for a while first, so the clock gate latches take the scan_mode value.
    #(4 * HALF_PERIOD);

    // SHIFT
    // Inputs change and outputs are sampled while the clock is low, so the line of cycle c shows the bit going in
    // ahead of edge c and the bit that edge c - 1 brought out.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = lfsr[chain][31];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      end
      #(HALF_PERIOD - 1.0);
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
      #1.0 shift_clock = 1'b1;
      #(HALF_PERIOD) shift_clock = 1'b0;
    end

    $fdisplay(trace, "end %0d", CYCLES);
    $fclose(trace);
    $finish;
  end

endmodule
