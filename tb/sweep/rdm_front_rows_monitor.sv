// Row-stage cycle monitor

module rdm_front_rows_monitor (
  input logic       clk,
  input logic       init,
  input logic       advance,
  input logic       beat_valid,
  input logic       beat_first,
  input logic       ready_q,
  input logic       flush_q,
  input logic       flush_go,
  input logic [7:0] conflict
);

  int unsigned blocks;
  int unsigned waits;
  int unsigned flush_waits;
  int unsigned starved;
  int unsigned other;

  // Sort each cycle that neither takes a beat nor loads a start, and print the counts of each code block
  // as the next one starts
  always @(posedge clk) begin
    if (init) begin
      if (blocks > 0)
        $display("ROWS block %0d wait %0d flush_wait %0d starved %0d other %0d", blocks - 1, waits,
                 flush_waits, starved, other);
      blocks++;
      waits = 0;
      flush_waits = 0;
      starved = 0;
      other = 0;
    end else if (!advance && blocks > 0) begin
      if (flush_q && !flush_go)
        flush_waits++;
      else if (flush_q)
        other++;
      else if (!beat_valid)
        starved++;
      else if (conflict != '0 && (!beat_first || ready_q))
        waits++;
      else
        other++;
    end
  end

endmodule

bind rdm_front_rows rdm_front_rows_monitor u_rows_monitor (
  .clk        (clk),
  .init       (init),
  .advance    (advance),
  .beat_valid (beat_valid),
  .beat_first (beat_first),
  .ready_q    (ready_q),
  .flush_q    (flush_q),
  .flush_go   (flush_go),
  .conflict   (conflict)
);
