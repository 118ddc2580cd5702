module lamp_age (
  input  logic clk,
  input  logic rst_n,
  input  logic frame_open,
  input  logic frame_close,
  input  logic tracked_close,
  input  logic set_take,
  output logic set_withdraw,
  output logic set_expired
);

  // broken closes in a row, up to three
  logic [1:0] broken_count;
  logic       fourth_broken;
  logic       expire_pending;
  logic       fresh_tracking;
  logic       fresh_tracking_q;

  assign fourth_broken = frame_close & ~tracked_close & (broken_count == 2'd3);

  // The first tracked close after the fourth broken one withdraws a set that
  // is still waiting, since its frame closed before the run.
  assign set_withdraw = tracked_close & (set_expired | expire_pending) & ~fresh_tracking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broken_count <= '0;
      expire_pending <= 1'b0;
      set_expired <= 1'b0;
      fresh_tracking <= 1'b0;
    end else begin
      if (tracked_close) begin
        broken_count <= '0;
      end else if (frame_close && broken_count != 2'd3) begin
        broken_count <= broken_count + 2'd1;
      end

      expire_pending <= fourth_broken | (expire_pending & ~frame_open);

      // A take at a frame start loads the set that was ready a cycle
      // before, so only a tracking begun before that cycle ends the expiry.
      if (frame_open) begin
        set_expired <= (expire_pending | set_expired) & ~(set_take & fresh_tracking_q);
      end

      fresh_tracking <= ~fourth_broken & (fresh_tracking | (tracked_close & (set_expired | expire_pending)));
    end
  end

  always_ff @(posedge clk) begin
    fresh_tracking_q <= fresh_tracking;
  end

endmodule
