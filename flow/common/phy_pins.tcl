# PHY lane table and the pin order of the PHY word, west to east, used by both the partition's
# south edge and the PHY black-box view

# lane  role    (physical lane, as the PHY trains it)
set phy_lane_table {
  0  dq   1  dq   2  dq   3  dq   4  dq   5  dq   6  dq   7  dq
  8  dq   9  dq   10 dq   11 dq   12 dq   13 dq   14 dq   15 dq
  16 dq   17 dq   18 dq   19 dq   20 dq   21 dq   22 dq   23 dq
  24 dq   25 dq   26 dq   27 dq   28 dq   29 dq   30 dq   31 dq
  32 dbi  33 dbi  34 dbi  35 dbi
  36 ecc  37 ecc  38 ecc  39 ecc
  40 parity
  41 spare
}
set phy_ui_per_lane 8

# Lanes 0 to 20 lie west of the clock group and 21 to 41 east of it, so that rck sits in the
# middle of the PHY pins. Each group is a list of pins that stay together.
set phy_pin_groups {}
set phy_lane_count [expr {[llength $phy_lane_table] / 2}]
foreach {lane role} $phy_lane_table {
  if {$lane == $phy_lane_count / 2} {
    lappend phy_pin_groups {phy_valid rck rck_rst_n}
  }
  set group {}
  for {set ui 0} {$ui < $phy_ui_per_lane} {incr ui} {
    lappend group "phy_data\[[expr {$phy_ui_per_lane * $lane + $ui}]\]"
  }
  lappend phy_pin_groups $group
}
set phy_pin_order [concat {*}$phy_pin_groups]
