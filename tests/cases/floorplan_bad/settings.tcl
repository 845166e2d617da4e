# ============================================================================
# settings.tcl
# Flow settings for the bad slice floorplan
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7/lef

set setting(DESIGN_NAME)            rxc_slice
set setting(MAX_ROUTING_LAYER)      M5
set setting(MIN_ROUTING_LAYER)      M2
set setting(halo)                   2.0
set setting(SCAN_DOMAINS)           {core_clk {0 16}}
set setting(SCAN_CHAIN_MAX)         1000
set setting(SCAN_SYNC_PATTERNS)     *sync*.stage*
set setting(FLOW_PLANNED_ALLOWANCE) 0
set setting(TECH_LEF)               $platform/asap7_tech_1x_201209.lef
set setting(SC_LEF)                 $platform/asap7sc7p5t_28_R_1x_220121a.lef
set setting(ADDITIONAL_LEFS)        [list $platform/fakeregfile_128x64.lef \
                                          $platform/fakeregfile_64x64.lef \
                                          $platform/fakeram7_64x256.lef]
