// Partition with a loaded net that lacks parasitics, written by hand
//
// The rx_clk buffer's net takes the buffer's name, as 384 clock nets once
// did in a final netlist whose parasitics then missed them. There is no
// D_NET for that net in cell_named_net.spef, so the clock report must fail
// on net rx_buffer. spare's output drives no load and has no D_NET either,
// which must not count.
module cell_named_net (clk_core, rx_clk, d, q_core, q_rx);
  input clk_core;
  input rx_clk;
  input d;
  output q_core;
  output q_rx;
  wire rx_buffer;
  DFFHQNx1_ASAP7_75t_L core (.CLK(clk_core), .D(d), .QN(q_core));
  BUFx2_ASAP7_75t_L rx_buffer (.A(rx_clk), .Y(rx_buffer));
  DFFHQNx1_ASAP7_75t_L rx (.CLK(rx_buffer), .D(d), .QN(q_rx));
  BUFx2_ASAP7_75t_L spare (.A(d), .Y());
endmodule
