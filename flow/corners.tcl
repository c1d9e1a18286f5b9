set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/$wide_macro.lef
read_lef $platform/lef/$narrow_macro.lef

# SS AND FF CORNERS
# The SRAMs have a typical view only, which serves both corners under the SDC's wider derate.
# A timing model is written with its own corner alone loaded.
set corner_tags {ss SS ff FF}
if {[info exists ::env(MODEL_CORNER)]} {
    set corner_tags [list $::env(MODEL_CORNER) [dict get $corner_tags $::env(MODEL_CORNER)]]
}
define_corners {*}[dict keys $corner_tags]
foreach {corner tag} $corner_tags {
    foreach threshold {LVT SLVT RVT} {
        foreach name [list AO_${threshold}_${tag}_nldm_211120.lib.gz INVBUF_${threshold}_${tag}_nldm_220122.lib.gz \
                          OA_${threshold}_${tag}_nldm_211120.lib.gz SIMPLE_${threshold}_${tag}_nldm_211120.lib.gz \
                          SEQ_${threshold}_${tag}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/$wide_macro.lib
    read_liberty -corner $corner $platform/lib/NLDM/$narrow_macro.lib
}
