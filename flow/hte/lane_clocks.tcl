# Lane clock arrival before the top's tree

# Offset the lanes' clock pins by their own tree
# The lanes' views count the lane's own tree into every arc, while the top's registers stay ideal until
# the top's tree is built, which then clocks the band stations to match the lanes' registers. Until then
# each lane clock pin takes the negative of the lane's register arrival, the slow corner's for setup and
# the fast corner's for hold, so that both sides of every lane port are timed from the same edge.
proc offset_lane_clocks {views} {
  foreach corner {ss ff} {
    set channel [open $views/hte_lane_$corner.arrival]
    set arrival($corner) [string trim [read $channel]]
    close $channel
  }
  set pins [get_pins -of_objects [get_cells -filter "ref_name == hte_lane" *] -filter "name == clk"]
  set_clock_latency -max [expr {-$arrival(ss)}] $pins
  set_clock_latency -min [expr {-$arrival(ff)}] $pins
  puts "lane clocks: [llength $pins] lane clock pins offset by -$arrival(ss) ps for setup and -$arrival(ff) ps for hold"
}
