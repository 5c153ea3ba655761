# LIBERTY
# Setup is repaired at the slow corner and hold is judged at the fast one, so
# both are loaded in every session. The macros of a single view go into both.
define_corners slow fast
foreach {corner pvt} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $LIBERTY_DIR/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_*.lib*]
    }
  }
  foreach lib [set [string toupper $corner]_MACRO_LIBS] {
    read_liberty -corner $corner $lib
  }
}

# WIRES
source $RC_SCRIPT

# CELL CHOICE
# The same flops and sizes are barred as in synthesis, so that repair never
# brings back a flop without a scan twin.
set_dont_use {
  DFFHQx4_* DFFLQ* DFFASR* DHL* DLL*
  *xp*_ASAP7_* *x1p*_ASAP7_*
}
