module cdc_handshake (
  // source side
  input  src_clk,
  input  src_rst_n,
  input  src_start,
  output src_idle,
  output src_done,
  output src_cancel,
  output src_dst_ready,

  // destination side
  input  dst_clk,
  input  dst_rst_n,
  output dst_valid,
  output dst_ready
);

  reg  request;
  reg  acknowledge;
  reg  armed;
  wire request_seen;
  wire acknowledge_seen;
  wire armed_seen;

  // synchronizers
  sync_2ff u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_seen)
  );

  sync_2ff u_acknowledge_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  sync_2ff u_armed_sync (
    .clk (src_clk),
    .d   (armed),
    .q   (armed_seen)
  );

  // source: request level until acknowledged or cancelled
  assign src_done = request & acknowledge_seen;
  assign src_cancel = request & ~acknowledge_seen & ~armed_seen;
  assign src_idle = ~request & ~acknowledge_seen;
  assign src_dst_ready = armed_seen;

  always @(posedge src_clk) begin
    if (!src_rst_n)
      request <= 1'b0;
    else if (src_start)
      request <= 1'b1;
    else if (src_done | src_cancel)
      request <= 1'b0;
  end

  // destination: a request left over from before a reset is never served,
  // so the destination arms only after it has seen the request low
  always @(posedge dst_clk) begin
    if (!dst_rst_n)
      armed <= 1'b0;
    else if (!request_seen)
      armed <= 1'b1;
  end

  assign dst_valid = request_seen & armed & ~acknowledge;
  assign dst_ready = armed;

  always @(posedge dst_clk) begin
    if (!dst_rst_n)
      acknowledge <= 1'b0;
    else if (dst_valid)
      acknowledge <= 1'b1;
    else if (!request_seen)
      acknowledge <= 1'b0;
  end

endmodule
