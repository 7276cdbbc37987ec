# ============================================================================
# module_area.tcl
# Synthesized cell area of each module, hierarchy kept
# ============================================================================

# Run as 'yosys -c flow/module_area.tcl' with MODULE_AREA_TOP, _FILES, _LIBS
# and _REPORT set. The flow synthesizes flat, so the area of a module is
# taken from this separate synthesis against the same slow library, before
# scan insertion.

yosys -import

set top   $::env(MODULE_AREA_TOP)
set files $::env(MODULE_AREA_FILES)
set libs  $::env(MODULE_AREA_LIBS)
set cells [lindex $libs 0]

foreach lib $libs {
  read_liberty -lib $lib
}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top \
  --blackboxed-module RM_IHPSG13_1P_512x64_c2_bm_bist {*}$files
setattr -unset init

hierarchy -check -top $top
synth -top $top
dfflibmap -liberty $cells
abc -liberty $cells
opt_clean
tee -o $::env(MODULE_AREA_REPORT) stat -liberty $cells
