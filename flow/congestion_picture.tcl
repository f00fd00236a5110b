set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    set lef $platform/lef/$master.lef
    if {![file exists $lef]} {
        set lef $pdk/sg13g2_sram/lef/$master.lef
    }
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# CONGESTION MAP
# The map is the wire-density estimate of the placed nets. A global route in this session took
# over a quarter of an hour, so the router's own overflow figures come from its log instead.
set hidden {Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4 Layers/Metal5 Layers/TopMetal1
    Layers/Via1 Layers/Via2 Layers/Via3 Layers/Via4 Layers/TopVia1 Tracks/Pref Tracks/Non\ Pref}
save_image -width 2400 \
    {*}[concat {*}[lmap control $hidden { list -display_option [list $control false] }]] \
    -display_option [list {Heat Maps/Estimated Congestion (RUDY)} true] $::env(PICTURE_PNG)
