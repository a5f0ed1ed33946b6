// ============================================================================
// fakeram_lockstep_tb.sv    256 x 128 SRAM model against two 256 x 64 halves
// ============================================================================

`timescale 1ns/1ps

module fakeram_lockstep_tb;

  localparam real PERIOD      = 1.0;
  localparam int  CYCLES      = 8000;
  localparam int  NEAR_WORDS  = 8;
  localparam int  SHOWN       = 10;
  localparam int  MIN_HITS    = 1000;
  localparam int  MIN_IDLE_WE = 500;

  // Shared inputs
  logic         clk     = 1'b0;
  logic         ce_in   = 1'b0;
  logic         we_in   = 1'b0;
  logic [7:0]   addr_in = '0;
  logic [127:0] wd_in   = '0;

  wire  [127:0] wide_rd;
  wire  [63:0]  upper_rd;
  wire  [63:0]  lower_rd;

  always #(PERIOD / 2) clk = ~clk;

  // Models
  fakeram_256x128 wide (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (wide_rd)
  );

  fakeram_256x64 upper (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in[127:64]),
    .rd_out  (upper_rd)
  );

  fakeram_256x64 lower (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in[63:0]),
    .rd_out  (lower_rd)
  );

  // Comparison
  int unsigned seed        = 1;
  int          cycle       = 0;
  int          mismatches  = 0;
  int          hits        = 0;
  int          idle_writes = 0;
  logic [7:0]  read_address = '0;
  logic        read_edge    = 1'b0;

  always @(posedge clk) begin
    cycle     <= cycle + 1;
    read_edge <= ce_in;
    if (ce_in)
      read_address <= addr_in;
  end

  task automatic compare();
    if (read_edge && !$isunknown({upper_rd, lower_rd}))
      hits++;

    if (wide_rd !== {upper_rd, lower_rd}) begin
      mismatches++;
      if (mismatches <= SHOWN)
        $display("ERROR: cycle %0d address 0x%02h: fakeram_256x128 rd_out %h, halves %h",
                 cycle, read_address, wide_rd, {upper_rd, lower_rd});
    end
  endtask

  // Stimulus
  // Drive and compare on the falling edge, so the models sample settled
  // inputs and their outputs have settled after the rising edge.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("lockstep: seed %0d, %0d cycles", seed, CYCLES);

    repeat (CYCLES) begin
      @(negedge clk);
      compare();

      ce_in   = ($urandom_range(3) != 0);
      we_in   = 1'($urandom_range(1));
      addr_in = ($urandom_range(7) != 0) ? 8'($urandom_range(NEAR_WORDS - 1)) : 8'($urandom_range(255));
      wd_in   = {$urandom, $urandom, $urandom, $urandom};
      if (we_in && !ce_in)
        idle_writes++;
    end

    @(negedge clk);
    compare();

    $display("lockstep: %0d mismatches, %0d reads of written words, %0d writes with ce_in low",
             mismatches, hits, idle_writes);

    // A thin stimulus could hide a fault, so it fails the check too.
    if (hits < MIN_HITS || idle_writes < MIN_IDLE_WE)
      $display("ERROR: stimulus too thin, %0d reads of written words (at least %0d), %0d writes with ce_in low (at least %0d)",
               hits, MIN_HITS, idle_writes, MIN_IDLE_WE);

    if (mismatches == 0 && hits >= MIN_HITS && idle_writes >= MIN_IDLE_WE)
      $display("LOCKSTEP PASS");
    else
      $display("LOCKSTEP FAIL");
    $finish;
  end

endmodule
