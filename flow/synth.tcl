yosys -import

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# sources
set top tpr
if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
} elseif {[file exists design.json]} {
  set rtl_files [exec python3 -c "import json; print(' '.join(json.load(open('design.json'))\['files'\]))"]
} else {
  set rtl_files [concat rtl/tpr_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/tpr_pkg.sv]]
}
set synth_dir [setting SYNTH_DIR build/$top/synth]
file mkdir $synth_dir/lib
if {[setting TMPDIR ""] eq ""} { set ::env(TMPDIR) /tmp }

# slow corner libraries
set lib_dir [setting LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set logic_libs {}
foreach vt {LVT SLVT} {
  foreach group {SIMPLE_*_211120 INVBUF_*_220122 AO_*_211120 OA_*_211120} {
    lappend logic_libs $lib_dir/asap7sc7p5t_[string map [list * ${vt}_SS_nldm] $group].lib.gz
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set gate_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs {}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64} {
  lappend macro_libs $lib_dir/$macro.lib
}
set all_libs [concat $logic_libs [list $flop_lib $gate_lib] $macro_libs]
foreach lib $all_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# the platform's small cells stay out, as in the flow, and only DFFHQN has a scan twin
set dont_use_args {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx3* DFFL* DFFASR* DHL* DLL*} {
  lappend dont_use_args -dont_use $cell
}

# elaboration
set slang_args [list --top $top --threads 4 --ignore-assertions --no-implicit-memories]
if {[setting SUB_LANES ""] ne ""} { lappend slang_args -G SUB_LANES=$::env(SUB_LANES) }
foreach define [setting SYNTH_DEFINES ""] { lappend slang_args -D $define }
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $top

# generic synthesis
synth -flatten -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# flops named after their registers, for the equivalence proofs; nets are split only after abc,
# since split register outputs stay aliased to the output ports and come out as buffers
yosys rename -wire {t:$_*DFF*}
opt_clean -purge
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# abc gets SLVT cells at twice their area, so that it takes them only where they shorten a path,
# which keeps their share under the cap
proc costed_copy {source target factor} {
  set file [open $source rb]
  zlib push gunzip $file
  set text [read $file]
  close $file
  set costed ""
  set start 0
  foreach {match value} [regexp -all -inline -indices -line {^\s*area\s*:\s*([0-9.]+)} $text] {
    lassign $value first last
    append costed [string range $text $start [expr {$first - 1}]]
    append costed [expr {$factor * [string range $text $first $last]}]
    set start [expr {$last + 1}]
  }
  append costed [string range $text $start end]
  set file [open $target w]
  puts -nonewline $file $costed
  close $file
}
set abc_libs {}
foreach lib $logic_libs {
  if {[string match *_SLVT_* $lib]} {
    set costed $synth_dir/lib/[file rootname [file tail $lib]]
    costed_copy $lib $costed 2.0
    set lib $costed
  }
  lappend abc_libs -liberty $lib
}

# the merged SCL cache drops the inverters of a split library and abc then crashes in &nf;
# read as liberty, the first file must hold more than buffers and inverters
libcache -scl -disable

# logic for the shortest delay at the slow corner; a delay target near the period saved under 1% of
# the area and gave up half of the slack that wiring will need
set constraints $synth_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -script $script {*}$abc_libs {*}$dont_use_args -constr $constraints
setundef -zero
splitnets
opt_clean -purge

# ties and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# netlist and reports
set stat_libs {}
foreach lib $all_libs { lappend stat_libs -liberty $lib }
tee -q -o $synth_dir/$top.synth.stat.txt stat {*}$stat_libs
set file [open $synth_dir/$top.synth.vt.txt w]
regexp {\d+} [tee -q -s result.string select -count t:*_ASAP7_75t_*] cells
foreach {vt suffix} {SLVT SL LVT L RVT R} {
  regexp {\d+} [tee -q -s result.string select -count t:*_ASAP7_75t_$suffix] count
  puts $file [format "%-5s %7d cells %6.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $file
write_verilog -noattr -noexpr -nohex -nodec $synth_dir/$top.synth.v
