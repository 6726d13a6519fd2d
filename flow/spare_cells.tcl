# Contents of a spare cluster, read by the insertion after global placement and by the spare report

# role, master and the level that its inputs are tied to
# Registers are the design's own scan flop, so a spare register joins a chain like any other. Gates are in
# RVT like most of the logic. The kit has no 2:1 mux, so the mux is an AO22 with an inverter on its select.
set spare_cells {
  register_0  SDFHx2_ASAP7_75t_L    low
  register_1  SDFHx2_ASAP7_75t_L    low
  nand2_0     NAND2x1_ASAP7_75t_R   high
  nand2_1     NAND2x1_ASAP7_75t_R   high
  nor2_0      NOR2x1_ASAP7_75t_R    low
  nor2_1      NOR2x1_ASAP7_75t_R    low
  and2        AND2x2_ASAP7_75t_R    high
  or2         OR2x2_ASAP7_75t_R     low
  nand3       NAND3x1_ASAP7_75t_R   high
  nor3        NOR3x1_ASAP7_75t_R    low
  xor2        XOR2x2_ASAP7_75t_R    low
  xnor2       XNOR2x2_ASAP7_75t_R   low
  aoi22       AOI22x1_ASAP7_75t_R   high
  oai22       OAI22x1_ASAP7_75t_R   low
  mux         AO22x1_ASAP7_75t_R    high
  inverter_0  INVx2_ASAP7_75t_R     low
  inverter_1  INVx2_ASAP7_75t_R     low
  inverter_2  INVx2_ASAP7_75t_R     low
  buffer      BUFx4_ASAP7_75t_R     low
  tie_high    TIEHIx1_ASAP7_75t_R   -
  tie_low     TIELOx1_ASAP7_75t_R   -
}

# Cluster k's cells are spare_<k>_<role>, and its tie nets spare_<k>_high and spare_<k>_low. A net may not
# share its name with a cell, or a netlist reader refuses it.
proc spare_name {cluster role} {
  return [format "spare_%02d_%s" $cluster $role]
}

proc spare_tie_net {cluster level} {
  return [format "spare_%02d_%s" $cluster $level]
}
