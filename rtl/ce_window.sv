module ce_window (
  input  logic       enable,
  input  logic       odd_port,
  input  logic [6:0] window_pre,
  input  logic [7:0] window_post,
  input  logic [7:0] address,
  output logic [7:0] read_address,
  output logic       keep
);

  logic [7:0] delay;
  logic [8:0] delay_plus_pre;
  logic       after_centre;
  logic       before_centre;

  // delay index held at a digit-reversed address
  assign delay = {address[1:0], address[3:2], address[5:4], address[7:6]};

  // taps from -pre to post - 1 around the centre
  assign delay_plus_pre = {1'b0, delay} + {2'b00, window_pre};
  assign after_centre = delay < window_post;
  // delay >= 256 - pre, taken as the carry of delay + pre
  assign before_centre = delay_plus_pre[8];
  assign keep = !enable || after_centre || before_centre;

  // an odd port reads half a period away, inside the same radix-4 group
  assign read_address = {address[7:2], address[1] ^ (enable && odd_port), address[0]};

endmodule
