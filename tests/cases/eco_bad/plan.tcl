# ECO plan, written by flow/eco_cones.py from tests/cases/eco_bad/start.v and tests/cases/eco_bad/patched.v
# The connection of eco_clamp_1 C (port c) was taken out of the written plan, so its check must fail.
set eco_flops {
  {sticky$_DFF_P_ SDFHx1_ASAP7_75t_L clk}
}
set eco_cells {
  {eco_clamp_1 OR3x1_ASAP7_75t_L}
  {eco_clamp_2 NAND2x1_ASAP7_75t_L}
}
set eco_nets {
  eco_clamp_net_1
  eco_clamp_net_2
  eco_clamp_net_3
}
set eco_connections {
  {eco_clamp_1 Y {new eco_clamp_net_1}}
  {eco_clamp_1 A {port a[2]}}
  {eco_clamp_1 B {port a[3]}}
  {flag$_DFF_P_ D {new eco_clamp_net_1}}
  {sticky$_DFF_P_ QN {new eco_clamp_net_2}}
  {eco_clamp_2 Y {new eco_clamp_net_3}}
  {eco_clamp_2 A {pin flag$_DFF_P_ QN}}
  {eco_clamp_2 B {new eco_clamp_net_2}}
  {sticky$_DFF_P_ D {new eco_clamp_net_3}}
}
set eco_disconnections {
  {flag$_DFF_P_ D}
}
set eco_swept {
  g4
  g3
}
