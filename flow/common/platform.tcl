# ASAP7 views used by synthesis and every layout stage

set platform_dir $::env(PLATFORM_DIR)

# Threshold flavours, LVT first as the primary one
set vt_flavours {LVT RVT SLVT}
set vt_suffixes {L R SL}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach suffix $vt_suffixes {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}

proc corner_liberty {corner} {
  set files {}
  foreach vt $::vt_flavours {
    set prefix $::platform_dir/lib/NLDM/asap7sc7p5t
    lappend files ${prefix}_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files ${prefix}_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files ${prefix}_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files ${prefix}_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files ${prefix}_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

# Cells kept out of synthesis and repair
# Scan flops arrive only by the swap after the floorplan, and clock gates only where
# the RTL instantiates them. DFFHQx4, DFFLQx4 and the latches have no scan twin, so
# none of them may be chosen. DFFASRHQNx1 stays free for the reset synchronizers, which
# are the only flops off the chains. The stock bars on the smallest sizes stay, since
# their pins crowd M1.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4_* DFFLQx4_* DHLx* DLLx*
}

set tap_cell TAPCELL_ASAP7_75t_L
set site_name asap7sc7p5t
