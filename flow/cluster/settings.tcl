# FLOORPLAN
set lane_cell stc_lane
set lane_columns 4
set spine_height 50.0            ;# um, between the two lane rows
set channel_width 10.0           ;# um, plain channel between neighbouring lanes
set edge_margin 5.0              ;# um, lane edge to die edge
set lane_row_halo 1.08           ;# um of rowless space along each lane edge, for pin access
set north_orient R0
set south_orient MX

# KEEP-OUT
# The die's voltage and thermal monitor sits in the spine's west half. It blocks
# placement and every signal layer, and takes the place of one bump.
set keepout_size 25.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set keepout_row_halo 0.54        ;# um between the keep-out and the cut rows

# BUMPS
set bump_pitch 50.0
set bump_nets {VDD VSS}

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set west_ports {clk rst_n op_* scan_*}
set east_ports {res_*}

# ROUTING
set signal_layers M2-M7

# POWER GRID
set rail_width 0.018
set m7_width 0.544
set m7_pitch 10.0
# The M8 and M9 mesh carries most of the top's drop, so its straps are as wide
# as the deck allows and six pairs share a bump pitch.
set bump_strap_width 2.0         ;# um, M8 and M9, the deck's widest
set bump_strap_pitch [expr {$bump_pitch / 6.0}]
set bump_strap_spacing 2.0       ;# um between the VDD and VSS strap of one bump row or column
# Via cuts above M6 are spread to the spacing that the DRC deck needs, because
# the default arrays put them too close. V7 takes the V6 pitch, which is its own
# cut width plus the LEF spacing.
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# PLACEMENT
set place_density 0.55
# Fractional-drive cells are left to synthesis, as in the kit's own flow.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

