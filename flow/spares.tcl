# spare-cell islands of release 1.2

# sets
# Each function takes the drive and threshold voltage that release 1.1's netlist uses most. The
# staging channel has no room left for hold buffers that a later fix might need, so its islands
# carry two more hold buffers and one more buffer in place of a NAND2, a NOR2 and an inverter.
set spare_kinds {
  flop SDFHx1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  xor2 XOR2x2_ASAP7_75t_L
  xnor2 XNOR2x2_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L
  buf BUFx4f_ASAP7_75t_L
  hold HB4xp67_ASAP7_75t_R
  tie_high TIEHIx1_ASAP7_75t_L
  tie_low TIELOx1_ASAP7_75t_L
}
set spare_sets {
  logic {flop 2 nand2 2 nor2 2 aoi21 1 oai21 1 aoi22 1 oai22 1 xor2 1 xnor2 1 inv 3 buf 2 hold 1 tie_high 1 tie_low 1}
  staging {flop 2 nand2 1 nor2 1 aoi21 1 oai21 1 aoi22 1 oai22 1 xor2 1 xnor2 1 inv 2 buf 3 hold 3 tie_high 1 tie_low 1}
}

# inputs held high; every other spare input, the flops' D among them, is held low
set spare_high_kinds {nand2 aoi21 aoi22}

# islands
# name, clock, region (x0 y0 x1 y1 in um from the die's south-west corner) and set. An island
# stands near the mean place of the standard cells in its region.
set spare_islands {
  {lane0_upper core_clk 9.44 125.0 21.44 168.2 logic}
  {lane0_lower core_clk 9.44 75.6 21.44 125.0 logic}
  {lane1_upper core_clk 38.16 125.0 50.16 168.2 logic}
  {lane1_lower core_clk 38.16 75.6 50.16 125.0 logic}
  {lane2_upper core_clk 66.88 125.0 78.88 168.2 logic}
  {lane2_lower core_clk 66.88 75.6 78.88 125.0 logic}
  {lane3_upper core_clk 95.6 125.0 107.6 168.2 logic}
  {lane3_lower core_clk 95.6 75.6 107.6 125.0 logic}
  {north_lanes core_clk 1.1 160.2 95.6 168.2 logic}
  {north_request core_clk 116.0 150.0 123.1 168.2 logic}
  {north_return core_clk 123.1 160.2 201.6 168.2 logic}
  {staging_upper core_clk 156.3 113.4 168.3 160.2 staging}
  {staging_lower core_clk 156.3 66.0 168.3 113.4 staging}
  {picker_west core_clk 1.1 41.1 45.0 75.6 logic}
  {picker_middle core_clk 45.0 41.1 80.0 75.6 logic}
  {picker_east core_clk 80.0 41.1 123.1 75.6 logic}
  {compressor_northwest core_clk 112.0 33.0 140.0 66.0 logic}
  {compressor_northeast core_clk 140.0 33.0 168.0 66.0 logic}
  {compressor_southwest core_clk 112.0 1.1 140.0 33.0 logic}
  {compressor_southeast core_clk 140.0 1.1 168.0 33.0 logic}
  {framer_north core_clk 168.0 45.0 206.5 95.3 logic}
  {framer_south core_clk 168.0 1.1 206.5 45.0 logic}
  {framer_northeast core_clk 201.6 66.0 251.8 168.2 logic}
  {output_north core_clk 239.8 48.5 251.8 95.3 logic}
  {output_south core_clk 239.8 1.1 251.8 48.5 logic}
  {apb_west apb_clk 1.1 1.1 40.0 41.1 logic}
  {apb_east apb_clk 40.0 1.1 80.0 41.1 logic}
}

# A spare flop takes an ungated leaf of its island's clock with at most clock_leaf_size sinks
# and a sink span within clock_leaf_span_um, the flow's own leaf bounds. Where no leaf takes a
# flop at the island's place, the flop stands out toward the nearest leaf, by at most this much.
set spare_shift_um 25

# every standard cell lies within this distance of a spare
set spare_reach_um 40
