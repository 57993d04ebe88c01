# ASAP7 views used by every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeregfile_64x64.lef]

# LVT carries the design, SLVT is loaded for repair only
set vt_flavours {LVT SLVT}

proc cell_libs {corner} {
  global nldm vt_flavours
  set files {}
  foreach vt $vt_flavours {
    lappend files \
      $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # RVT only for the port driver that the constraints name
  lappend files $nldm/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  return $files
}

# The SRAM views are typical only, so both corners read the same file.
set macro_libs [list $nldm/fakeram_256x64.lib $nldm/fakeregfile_64x64.lib]

# Scan has no twin for DFFHQx4, and the platform bars the x1p and xp sizes.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
