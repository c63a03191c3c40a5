# Cases of the macro diode check (flow/macro_diodes.tcl) on the placed database VXU_ODB, which has no
# macro diodes yet:
#   placed        the check must fail, since no SRAM input has a diode
#   added         once the diodes are added and legalized, the check must pass
#   one_removed   with one pin's diode taken out, the check must fail and name that pin
# Prints CASE PASS or CASE FAIL for each, and stops with an error if any case fails.
read_db $::env(VXU_ODB)
set block [ord::get_db_block]
source $::env(VXU_FLOW_DIR)/macro_diodes.tcl
set failed 0

proc run_check {block what} {
  utl::teeStringBegin
  set status [catch {vxu::macro_diodes::check $block $what} message]
  set output [utl::teeStringEnd]
  return [list $status "$output\n$message"]
}

lassign [run_check $block "the placed database"] status output
if {$status && [string match "*FAIL on the placed database*" $output]} {
  puts "CASE PASS: placed failed the check"
} else {
  puts "CASE FAIL: placed passed the check"
  set failed 1
}

vxu::macro_diodes::add $block
detailed_placement
check_placement
lassign [run_check $block "the database with diodes"] status output
if {!$status && [string match "*PASS on the database with diodes*" $output]} {
  puts "CASE PASS: added passed the check"
} else {
  puts "CASE FAIL: added failed the check"
  set failed 1
}

set removed ""
foreach inst [$block getInsts] {
  if {[string match macro_diode_* [$inst getName]]} {
    set net [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set removed [vxu::macro_diodes::pin_name $iterm]
        break
      }
    }
    odb::dbInst_destroy $inst
    break
  }
}
lassign [run_check $block "the database with one diode removed"] status output
if {$removed ne "" && $status && [string first "$removed (net" $output] >= 0} {
  puts "CASE PASS: one_removed failed the check at $removed"
} else {
  puts "CASE FAIL: one_removed did not fail the check at '$removed'"
  set failed 1
}
if {$failed} {
  error "a macro diode case failed"
}
