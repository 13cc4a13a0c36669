yosys -import
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set top $::env(DESIGN_NAME)
set reports $::env(REPORTS_DIR)
set period $::env(ABC_CLOCK_PERIOD_IN_PS)

set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}

# Logic maps to LVT alone. Timing repair swaps cells on critical paths to SLVT
# later, which keeps SLVT under the specification's share of cells. ABC reads
# every library it is given once per module, so it gets the LVT files alone.
set map_args {}
foreach lib $::env(LIB_FILES) {
  if {![string match *_SLVT_* [file tail $lib]]} {
    lappend map_args -liberty $lib
  }
}
foreach cell $::env(DONT_USE_CELLS) {
  lappend map_args -dont_use $cell
}

# KEPT CELLS
# A replica has the same inputs as the register that it copies, so Yosys would
# merge the two. The keep attribute on the flip-flop stops that. Slang names a
# flip-flop after its register but may connect it to another net, so both the
# drivers of *_rep* nets and the flip-flops named *_rep* are kept.
select -set replicas w:*_rep* %ci1 c:*_rep* %u t:*dff* %i
setattr -set keep 1 @replicas
select -write $reports/synth_replicas.txt @replicas
setattr -set keep 1 t:ICG*

# CONSTANT LANE REGISTERS
# Bit 0 of a lane's texel column and row registers is fixed by the lane number.
# Yosys drops a flip-flop with a constant input even when it is kept, and the
# RTL proof pairs such a dropped register only when it holds 0. A start value
# of 0 keeps the flip-flops that hold 1 through the optimisation passes. It is
# taken off again before mapping.
setattr -set init 2'b00 w:d09_x w:d09_y

# UNITS
# Each unit keeps its hierarchy until after mapping, so that its cells can be
# counted. Slang names every instance's module after its path.
tee -q -o $reports/synth_unit_modules.txt select -list-mod $top/c:* %M
set units {}
set listing [open $reports/synth_unit_modules.txt]
foreach module [split [string trim [read $listing]] "\n"] {
  lappend units $module
  setattr -mod -set keep_hierarchy 1 $module
}
close $listing

# COARSE SYNTHESIS
# No flip-flop is merged into a ROM read port. Yosys would otherwise take the
# address register of a case table (the EAC modifiers, the ASTC footprint and
# the weight digit counts) into the port and rebuild it after the table under
# a generated name, which the RTL proof cannot pair.
synth -top $top -flatten -nordff -run :fine

# FINE SYNTHESIS
# Adders use the Kogge-Stone carry tree. The full-adder cell map is left out
# because its FAx1 and HAxp5 cells are slow in long carry chains.
synth -top $top -run fine: -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge
yosys rename -wire

# FLIP-FLOPS
# DFFHQx4 is barred on the command line, so every flip-flop maps to DFFHQN,
# which has the scan twin SDFH.
setattr -unset init w:d09_x w:d09_y
dfflibmap {*}$map_args
opt

# LOGIC MAPPING
set constraints $::env(OBJECTS_DIR)/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_IN_FF)"
close $channel

setundef -zero
if {$::env(ABC_AREA)} {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
} else {
  set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
}
abc -script $abc_script {*}$map_args \
  -constr $constraints -D $period
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# CELL NAMES
# Every cell gets a public name inside its unit, so that after flattening it
# carries the unit's instance path.
yosys rename -enumerate -pattern cell% c:*

# CELLS PER UNIT
# One stat over all modules, since every stat reads the libraries again.
set stat_file $::env(OBJECTS_DIR)/unit_stat.txt
tee -q -o $stat_file stat {*}$lib_args
set channel [open $stat_file]
set text [read $channel]
close $channel

set unit_cells {}
set unit_flops {}
set unit_area {}
foreach section [split [string map {"=== " "\x01"} $text] "\x01"] {
  set module [lindex $section 0]
  if {[lsearch -exact $units $module] < 0} {
    continue
  }
  set unit [lindex [split $module \$] 0]
  set cells 0
  set flops 0
  set area 0.0
  regexp -line {^\s*(\d+)\s+\S+\s+cells$} $section -> cells
  foreach {line count} [regexp -all -line -inline {^\s*(\d+)\s+\S+\s+\S*DFF\S*$} $section] {
    incr flops $count
  }
  regexp -line {Chip area for module .*: (\S+)$} $section -> area
  if {![dict exists $unit_cells $unit]} {
    dict set unit_cells $unit 0
    dict set unit_flops $unit 0
    dict set unit_area $unit 0.0
  }
  dict incr unit_cells $unit $cells
  dict incr unit_flops $unit $flops
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

set table [open $reports/synth_units.txt w]
puts $table [format "%-16s %8s %8s %10s" unit cells flops area_um2]
dict for {unit cells} $unit_cells {
  puts $table [format "%-16s %8d %8d %10.1f" $unit $cells [dict get $unit_flops $unit] \
    [dict get $unit_area $unit]]
}
close $table

# FLATTEN
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
