# ============================================================================
# platform.tcl
# ASAP7 views, corners and parasitics for OpenROAD
# ============================================================================

set design       $::env(DESIGN)
set output       $::env(OUTPUT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# The thread count is the command line's (-threads, THREADS in make): a
# set_thread_count here overrode it, so every stage ran at 8 threads
# whatever make asked (found in runs/slice-route-3).
suppress_message STA 1212
source flow/settings/$design.tcl

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                       $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs   [list $platform_dir/lef/fakeram_256x128.lef {*}$level_lefs]

# Stages after the floorplan bring these in their database
if {[ord::get_db_block] eq "NULL"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Placement and repair run at the slow corner alone. The fast corner joins
# for hold repair once the clock tree is built.
if {![info exists corners]} {
  set corners {slow}
}
set corner_names {slow SS fast FF typical TT}

define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_names $corner]
  read_liberty -corner $corner build/platform/asap7_LVT_$tag.lib
  read_liberty -corner $corner build/platform/asap7_SLVT_$tag.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib
  foreach view [dict get $level_liberty $corner] {
    read_liberty -corner $corner $view
  }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Only the floorplan starts from the netlist
if {[info exists netlist]} {
  read_verilog $netlist
  link_design $design
}

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# The platform's clock estimate is an M2-like 51 ohm/um. The tree is routed
# on M5 and above, so clock nets take M5's figures.
set_wire_rc -clock -layer M5

# M8 and M9 carry no resistance in the technology LEF, which stops the power
# grid analysis. The figures are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Cell use
# ----------------------------------------------------------------------------

set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL*} $extra_dont_use]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A constraint that matches nothing is an error here, as is any endpoint
# that the constraints leave untimed.
proc read_constraints {sdc {free_test_inputs 1}} {
  tee -variable messages "read_sdc $sdc"
  set unmatched [regexp -all -inline {\[WARNING STA-\d+\][^\n]*} $messages]
  if {[llength $unmatched] > 0} {
    error "constraints in $sdc: [join $unmatched {; }]"
  }

  # The flow leaves the test inputs free, so that repair buffers the scan
  # enable by its load and times the shift paths from QN to SI. The test
  # inputs and scan inputs get the shift period, which also overrides the
  # bounds between clocks. A tile's timing view cannot hold its scan inputs
  # idle, so without this the top would time them as functional paths.
  if {$free_test_inputs} {
    set test_inputs [get_ports {scan_en test_mode}]
    unset_case_analysis $test_inputs
    set_input_delay 0 {*}[at_mean_arrival [get_name [lindex [all_clocks] 0]]] $test_inputs
    set_max_delay 10000 -from [concat $test_inputs [get_ports scan_in*]]
  }

  # Until the top has its own tree, a hardened block's outputs would leave
  # later than the top's registers by the block's insertion delay. The top's
  # tree will be built to that delay, so the block's clock pin is taken
  # early by it meanwhile, for launch only: with an ideal clock the timer
  # already removes the view's clock tree delay from every check at the
  # block's inputs, and the allowance there would count it twice.
  if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    foreach {cell insertion} [block_insertion] {
      foreach inst [get_cells -filter "ref_name == $cell" *] {
        foreach pin [get_pins -of_objects $inst -filter "is_clock"] {
          set_clock_latency -max [expr {-$insertion}] $pin
        }
      }
    }
  }

  # The asynchronous resets carry a maximum delay and no input delay, so that
  # one category of check_setup is left out.
  if {![check_setup -verbose -no_clock -multiple_clock -unconstrained_endpoints \
          -loops -generated_clocks -no_output_delay]} {
    error "check_setup fails on $sdc"
  }
}

# Mean insertion delay of each hardened block, from its slow timing view
proc block_insertion {} {
  set found {}
  foreach view [dict get $::level_liberty slow] {
    set handle [open $view]
    set text [read $handle]
    close $handle
    regexp {library\s*\((\w+?)_slow\)} $text -> cell
    set delays [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)} $text]
    set values [lmap {match value} $delays {set value}]
    if {[llength $values] > 0} {
      dict set found $cell [expr {([tcl::mathop::+ {*}$values]) / [llength $values]}]
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------

proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "$unconnected supply pins are unconnected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}
