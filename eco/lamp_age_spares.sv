// The change as the spare cells carry it: the lamp set's age, the marker's
// expired line and the two register inputs that it cuts into, which are the
// lamp bit's and the tracker's set-ready flag's. The nets of the frame close,
// the tracked close and the marker's line start run on met4, which the
// change keeps. The close is taken from the frame counter's gate enable,
// which is the close or the core reset: while the reset is low every
// register of the count is held in reset, so the enable's reset term changes
// nothing. The other two come from their inverted nets.
module lamp_age_spares (
  input  logic clk,
  input  logic rst_n,
  input  logic frame_open,
  input  logic close_or_reset,
  input  logic tracked_close_n,
  input  logic set_take,
  input  logic row_start_n,
  input  logic column_any,
  input  logic ready_next,
  output logic lamp_next,
  output logic ready_kept
);

  logic set_withdraw;
  logic set_expired;
  logic expired_row;

  lamp_age u_lamp_age (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_open    (frame_open),
    .frame_close   (close_or_reset),
    .tracked_close (~tracked_close_n),
    .set_take      (set_take),
    .set_withdraw  (set_withdraw),
    .set_expired   (set_expired)
  );

  always_ff @(posedge clk) begin
    if (!row_start_n) begin
      expired_row <= set_expired;
    end
  end

  assign lamp_next = column_any & ~expired_row;
  assign ready_kept = ready_next & ~set_withdraw;

endmodule
