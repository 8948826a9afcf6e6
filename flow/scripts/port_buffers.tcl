# One buffer behind every switching input port. Repair can drop a port's buffer
# or turn it into an inverter pair, so every input without a lone buffer load gets
# one here, and every port buffer is kept from later sizing and removal.
set block [ord::get_db_block]
set clock_ports {clk hclk}
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  set buffered 0
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    set buffered [string match $::env(PORT_BUFFER_PATTERN) [$master getName]]
  }
  if {!$buffered} {
    set safe_name [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name port_buffer_$safe_name -net_name port_net_$safe_name
    incr added
  }
}
puts "port buffers added: $added"

# Keep every port buffer as it is
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
  }
}
