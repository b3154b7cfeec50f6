// Traffic span of the workload run: the rising clk edges of the first accepted track and of
// the last result taken. Handshakes are sampled on the falling edge before the rising edge
// that completes them, so the bench's own updates on that edge cannot race the sample.
`timescale 1ns/1ps
module traffic_span;
  tb_track_fitter tb ();

  bit accept_next;
  bit result_next;
  realtime first_accept = -1.0;
  realtime last_result = -1.0;
  int accepted;
  int taken;

  always @(negedge tb.clk) begin
    accept_next <= tb.track_valid_pin && tb.track_ready_port;
    result_next <= tb.result_valid_port && tb.result_ready_pin;
  end

  always @(posedge tb.clk) begin
    if (accept_next) begin
      if (accepted == 0) first_accept = $realtime;
      accepted++;
    end
    if (result_next) begin
      last_result = $realtime;
      taken++;
    end
  end

  final
    $display("SPAN first_accept_ns %0.3f last_result_ns %0.3f tracks %0d results %0d end_ns %0.3f",
             first_accept, last_result, accepted, taken, $realtime);
endmodule
