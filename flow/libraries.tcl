set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/$wide_macro.lef
read_lef $platform/lef/$narrow_macro.lef

# SS corner, LVT and SLVT, macros last
foreach threshold {LVT SLVT} {
    foreach name [list AO_${threshold}_SS_nldm_211120.lib.gz INVBUF_${threshold}_SS_nldm_220122.lib.gz \
                      OA_${threshold}_SS_nldm_211120.lib.gz SIMPLE_${threshold}_SS_nldm_211120.lib.gz \
                      SEQ_${threshold}_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
}
read_liberty $platform/lib/NLDM/$wide_macro.lib
read_liberty $platform/lib/NLDM/$narrow_macro.lib
