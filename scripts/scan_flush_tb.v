// =====================================================================
// scan_flush_tb.v
// Shifts a pattern through every scan chain of the netlist
// =====================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam integer CHAINS  = 16;
  localparam integer FLUSH   = 2000;
  localparam integer PATTERN = 3000;
  localparam integer MAX_LAG = 1900;

  reg         clk;
  reg  [15:0] scan_in;
  wire [15:0] scan_out;

  gavia_ccm dut (
    .core_clk     (clk),
    .core_rst_n   (1'b1),
    .cfg_clk      (clk),
    .cfg_rst_n    (1'b1),
    .s_axis_tdata (64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tlast (1'b0),
    .s_axis_tuser (2'd0),
    .s_axis_tid   (2'd0),
    .rec_data     (),
    .rec_valid    (),
    .rec_ready    (1'b0),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_rdata    (),
    .reg_ack      (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both clocks run at the tester's 10 ns in shift mode
  initial clk = 1'b0;
  always #5 clk = ~clk;

  reg [15:0] sent     [0:FLUSH+PATTERN-1];
  reg [15:0] received [0:FLUSH+PATTERN-1];
  reg [31:0] lfsr;
  integer    cycle;
  integer    chain;
  integer    lag;
  integer    index;
  integer    found;
  integer    polarity;
  integer    found_polarity;
  integer    match;
  integer    broken;

  initial begin
    lfsr = 32'h1ace_b00c;
    scan_in = 16'd0;
    for (cycle = 0; cycle < FLUSH + PATTERN; cycle = cycle + 1) begin
      if (cycle < FLUSH) begin
        sent[cycle] = 16'd0;
      end else begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[cycle] = lfsr[15:0] ^ lfsr[31:16];
      end
      @(negedge clk);
      scan_in = sent[cycle];
      @(posedge clk);
      #1;
      received[cycle] = scan_out;
    end

    // The output after a lag of L shifts equals the input, inverted when
    // the chain holds an odd number of flops
    broken = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found = -1;
      polarity = 0;
      for (lag = 1; lag < MAX_LAG && found < 0; lag = lag + 1) begin
        for (polarity = 0; polarity < 2 && found < 0; polarity = polarity + 1) begin
          match = 1;
          for (index = FLUSH; index < FLUSH + PATTERN - MAX_LAG && match; index = index + 1) begin
            if (received[index + lag - 1][chain] !== (sent[index][chain] ^ polarity[0]))
              match = 0;
          end
          if (match) begin
            found = lag;
            found_polarity = polarity;
          end
        end
      end
      if (found < 0) begin
        $display("SCAN chain %0d: no lag reproduces the pattern", chain);
        broken = broken + 1;
      end else begin
        $display("SCAN chain %0d: %0d shifts, %s", chain, found,
                 found_polarity ? "inverted" : "not inverted");
      end
    end
    $display("SCAN broken %0d", broken);
    $finish;
  end

endmodule
