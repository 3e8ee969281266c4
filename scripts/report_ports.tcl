# Worst setup and hold slack of each interface's port paths in func at one
# corner, on the routed DEF with the sign-off run's extracted parasitics.
# The sign-off slack check judges these paths; this only splits its figures
# by interface for the documents. PORT_CORNER, PORT_LIBS, PORT_SPEF,
# PORT_DEF and PORT_LEFS come from the environment.

foreach name {PORT_CORNER PORT_LIBS PORT_SPEF PORT_DEF PORT_LEFS} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "PORTS FAIL: cannot run, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(PORT_LIBS) $::env(PORT_SPEF) $::env(PORT_DEF) $::env(PORT_LEFS)] {
  if {![file readable $file]} {
    puts "PORTS FAIL: cannot run, $file is missing"
    exit 1
  }
}

# DESIGN
if {[catch {
  foreach lef $::env(PORT_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
  }
  read_def $::env(PORT_DEF)
  read_sdc $::env(PORT_SDC)
  read_spef $::env(PORT_SPEF)
  set_propagated_clock [all_clocks]
} message]} {
  puts "PORTS FAIL: cannot run, $message"
  exit 1
}

# INTERFACES
set interfaces {
  "ring receive"  {from {us_rxd[*] ds_rxd[*]}}
  "ring transmit" {to {us_txd[*] ds_txd[*]}}
  "MII inputs"    {from {mii_txd[*] mii_tx_en mii_tx_er}}
  "MII outputs"   {to {mii_rxd[*] mii_rx_dv mii_rx_er}}
  "TDM inputs"    {from {tdm_din[*]}}
  "TDM outputs"   {to {tdm_dout[*] tdm_fsync}}
  "SPI inputs"    {from {spi_mosi spi_cs_n}}
  "SPI output"    {to {spi_miso}}
}

proc worst {direction ports delay} {
  set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -group_path_count 1000 -sort_by_slack]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack == "INF" || $slack == ""} {
      continue
    }
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set status 0
foreach {label selection} $interfaces {
  lassign $selection direction ports
  set setup [worst $direction $ports max]
  set hold [worst $direction $ports min]
  if {$setup == "" || $hold == ""} {
    puts "PORTS FAIL: $label has no timed path at $::env(PORT_CORNER)"
    set status 1
    continue
  }
  puts [format "PORTS %-14s %-16s setup %7.3f ns  hold %7.3f ns" $label $::env(PORT_CORNER) $setup $hold]
}
exit $status
