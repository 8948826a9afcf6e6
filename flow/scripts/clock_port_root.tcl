# One root buffer on each clock port that drives more than one load after the
# tree is built. The tree builder left four loads on css_asap7's hclk port:
# the register file's clock gate and three tree buffers. A timing model gives
# a clock's minimum period at the largest transition that its pin takes, and
# there the branches behind those loads slowed by different amounts: the
# hclk model's minimum period was 942.05 ps against 915.87 ps at the port's
# own transition of 0 ps. Behind one buffer every branch shares the port's
# transition through the same cell, and the two figures agreed within
# 1.34 ps (0.054% of the period) in a session that buffered that net alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port $::env(CLOCK_PORT_ROOT_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 951 "Clock port $port has no net."
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] < 2} {
    utl::info FLW 952 "Clock port $port drives [llength $loads] load, and gets no root buffer."
    continue
  }
  set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set box [$bterm getBBox]
  insert_buffer -buffer_cell $::env(CLOCK_PORT_ROOT_BUFFER) -load_pins $pins \
    -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
      [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]] \
    -buffer_name clock_root_$port -net_name clock_root_$port
  set_dont_touch clock_root_$port
  utl::info FLW 953 "Clock port $port drives a root buffer, which drives its [llength $pins] former loads."
}
