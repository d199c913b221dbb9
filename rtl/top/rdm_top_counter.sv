// Event counter, 32 bits in two halves

module rdm_top_counter (
  input  logic        clk,
  input  logic        clear,
  input  logic        count,
  output logic [31:0] value
);

  // Register whether the low half is all ones, so that the carry into the
  // high half needs no wide compare in the same cycle.
  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;

  always_ff @(posedge clk) begin
    if (clear) begin
      low      <= '0;
      high     <= '0;
      low_full <= 1'b0;
    end else begin
      low      <= low + 16'(count);
      low_full <= count ? (low == 16'hFFFE) : (low == 16'hFFFF);
      if (count && low_full)
        high <= high + 1'b1;
    end
  end

  assign value = {high, low};

endmodule
