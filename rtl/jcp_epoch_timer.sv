// Sketch epoch and its timer
module jcp_epoch_timer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [4:0] epoch_shift,
  output logic [3:0] epoch,
  output logic       epoch_wrap
);

  logic [23:0] timer;
  logic [23:0] limit;
  logic        advance;

  // 2^k - 1, all ones at k = 24
  assign limit = ~(24'hFFFFFF << epoch_shift);

  // A timer above a newly lowered limit advances at the next edge.
  assign advance = timer >= limit;
  assign epoch_wrap = advance && (epoch == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
      epoch <= '0;
    end else if (advance) begin
      timer <= '0;
      epoch <= epoch + 4'd1;
    end else begin
      timer <= timer + 24'd1;
    end
  end

endmodule
