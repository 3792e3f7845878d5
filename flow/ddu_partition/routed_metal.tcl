# routed metal shape by shape, for the pin windows of the published abstract
set lefs $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lefs/fakeregfile_32x46.lef
read_def $::env(PART_DEF)
write_abstract_lef -bloat_factor 0 $::env(METAL_LEF)
