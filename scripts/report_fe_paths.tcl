# Front-end interface paths

source flow/load.tcl
set stage fe_paths

read_views
read_def $::env(FE_PATHS_DEF)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# report the worst path through each interface pin of the front end
set dphy [[ord::get_db_block] findInst u_dphy]
set missing 0
set rows 0
foreach iterm [$dphy getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {![regexp {^(LANE[0-3]_DATA|LANE[0-3]_DLY|LP_TX_|BYTE_CLK)} $pin]} {
    continue
  }
  if {[$iterm getNet] eq "NULL"} {
    continue
  }
  set paths [find_timing_paths -through [get_pins u_dphy/$pin] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "fe_paths: $pin has no timed path"
    incr missing
    continue
  }
  set path [lindex $paths 0]
  puts [format "fe_paths: %-16s slack %7.3f ns  from %s to %s" $pin [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  incr rows
}

# Fail when an interface pin carries no timed path
if {$missing > 0 || $rows == 0} {
  utl::error FLW 20 "$missing front-end interface pins have no timed path"
}
puts "fe_paths: every one of $rows interface pins has a timed path"
