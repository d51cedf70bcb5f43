# the kit's Liberty files of one flavour and corner, as the platform lists them
proc kit_libs {platform vt flavour} {
  lmap {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_${flavour}_nldm_$date
  }
}
