// ============================================================================
// fakeram_256x128.v    Single-port 256 x 128 SRAM model
// ============================================================================

module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] memory [0:255];

  // A write replaces the whole word, since the macro has no bit mask. The
  // output shows the old contents during a write, as the 256 x 64 model does.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
