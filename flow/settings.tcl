# Flow settings for hazelnut_ldb, by stage

# kit
# Repairs keep the scan flops at sg13g2_sdfrbp_1 and leave clock gates,
# hold cells and antenna diodes to the steps that place them on purpose.
set PLACE_SITE CoreSite
set DONT_USE_CELLS {
  sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_dfrbp_* sg13g2_dfrbpq_*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlygate*
}
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5

# floorplan
# Utilization counts standard cells (with scan flops) and macros over the core
# area outside the PLL keep-out. The die is 4:3 wide.
set CORE_UTILIZATION 53
set CORE_ASPECT_RATIO 0.75
set CORE_MARGIN 10.0
set PLL_KEEPOUT_SHARE [expr {1.0 / 6}]

# macros
# Rows of SRAMs face each other across a channel that holds their input and
# read flops. Their backs sit close, and the two columns leave a gap for
# north-south routes.
set MACRO_CHANNEL 80.0
set MACRO_BACK_GAP 10.0
set MACRO_COLUMN_GAP 40.0
set MACRO_ROW_HALO 2.0

# pins
set IO_PLACER_H Metal3
set IO_PLACER_V Metal2
set IO_CORNER_AVOIDANCE 20.0

# power grid
set PDN_RAIL_WIDTH 0.44
set PDN_TOP_WIDTH 3.0
set PDN_TOP_PITCH 50.0
set PDN_SRAM_M5_WIDTH 4.0
set PDN_SRAM_M5_PITCH 20.0

# placement
set PLACE_DENSITY 0.60
