set platform_dir $::env(PLATFORM_DIR)
set kit_flavours {R L SL}

proc read_kit_lefs {} {
  global platform_dir kit_flavours
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $kit_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
}

# Corner is SS, TT or FF. The SIMPLE library has two releases at FF, so
# every file is named by its date to avoid loading a cell twice.
proc read_kit_libs {corner} {
  global platform_dir kit_flavours
  foreach flavour $kit_flavours {
    set vt ${flavour}VT
    foreach file [list \
        AO_${vt}_${corner}_nldm_211120.lib.gz \
        INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        OA_${vt}_${corner}_nldm_211120.lib.gz \
        SEQ_${vt}_${corner}_nldm_220123.lib \
        SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$file
    }
  }
}

# Several corners in one session, for repair of setup at SS and hold at FF
proc read_kit_corners {corners} {
  global platform_dir kit_flavours
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour $kit_flavours {
      set vt ${flavour}VT
      foreach file [list \
          AO_${vt}_${corner}_nldm_211120.lib.gz \
          INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
          OA_${vt}_${corner}_nldm_211120.lib.gz \
          SEQ_${vt}_${corner}_nldm_220123.lib \
          SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$file
      }
    }
  }
}

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021). These values are those of the extraction rules.
proc read_kit_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Least common multiple of two lengths in database units
proc grid_lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}
