# Timing of one level with its hand-off views and constraints alone
#
# sta -no_init -no_splash -exit -threads 2 scripts/handoff_timing.tcl
#   LEVEL    mce_site or mce_top
#   MODE     func or shift
#   CORNER   slow, typical or fast
#   VIEWS    the hand-off folder (make views), holding LEVEL.v, LEVEL.spef,
#            LEVEL.MODE.CORNER.sdc and, for the top, mce_site_CORNER.lib

proc finish {text} {
  puts "handoff_timing: ERROR $text"
  exit 1
}

foreach name {LEVEL MODE CORNER VIEWS FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    finish "$name is not set"
  }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  finish "unknown CORNER $corner"
}

# Liberty
# The standard cells at the corner in every Vt, the macros' typical views and,
# at the top, the partition's hand-off view.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_files {}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      finish "no single Liberty file for $group $vt $process in $lib_dir"
    }
    lappend lib_files [lindex $found 0]
  }
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_64x256} {
  lappend lib_files $lib_dir/$macro.lib
}
if {$level eq "mce_top"} {
  lappend lib_files $views/mce_site_$corner.lib
}
set inputs [concat $lib_files [list $views/$level.v $views/$level.spef $views/$level.$mode.$corner.sdc]]
foreach file $inputs {
  if {![file readable $file]} {
    finish "cannot read $file"
  }
}
foreach lib $lib_files {
  read_liberty $lib
}

# design and constraints
read_verilog $views/$level.v
link_design $level
read_spef $views/$level.spef
sta::set_recovery_removal_checks_enabled 1
read_sdc $views/$level.$mode.$corner.sdc

# worst slack of each kind of check
# Checks at ports count apart from those at registers, as sign-off lists them.
set worst [dict create]
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    finish "$level $mode $corner: no $side path"
  }
  foreach end $ends {
    set role [$end check_role]
    if {[[$end pin] is_top_level_port]} {
      set kind [dict get {max output_setup min output_hold} $side]
    } elseif {$role in {setup hold recovery removal}} {
      set kind $role
    } else {
      set kind "$role/$side"
    }
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
  }
}
dict for {kind slack} $worst {
  puts [format "handoff_timing: %s %s %s %s %.1f ps" $level $mode $corner $kind $slack]
}
