# ============================================================================
# synth.tcl
# Yosys synthesis of one level to LVT cells
# ============================================================================

yosys -import

set design   $::env(DESIGN)
set output   $::env(OUTPUT_DIR)
source flow/settings/$design.tcl

# ----------------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------------

set liberty build/platform/asap7_LVT_SS.lib
read_liberty -lib $liberty
foreach view $blackbox_liberty {
  read_liberty -lib $view
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

set slang_arguments [list -D SYNTHESIS --ignore-assertions --top $design]
foreach module $blackbox_modules {
  lappend slang_arguments --blackboxed-module $module
}
read_slang {*}$slang_arguments {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Registers are named in their own module before flattening, after the
# signal they hold (u_bank.bitmap[5]_reg), so that equivalence checking
# pairs them by name.
synth -top $design -noabc -run :fine
synth -top $design -noabc -run fine:check
splitnets
yosys rename -wire -suffix _reg {t:$_*FF*}

flatten
opt -purge

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

set dont_use [list]
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}

dfflibmap -liberty $liberty {*}$dont_use
opt

setundef -zero

set constraints $output/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $synth_driver"
puts $handle "set_load $synth_load"
close $handle

abc -D $synth_period -liberty $liberty -constr $constraints {*}$dont_use

splitnets
opt_clean -purge

# Black boxes lose the parameters of their elaboration, which the netlist
# readers of the later stages do not take.
foreach module $blackbox_modules {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check -assert -mapped
tee -o $output/1_synth.stat stat -liberty $liberty {*}[concat {*}[lmap view $blackbox_liberty {list -liberty $view}]]

write_verilog -noattr -noexpr -nohex -nodec $output/1_synth.v
