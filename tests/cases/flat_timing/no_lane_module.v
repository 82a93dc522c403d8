// A lane netlist without stc_lane, so every lane instance links as an empty box.
module stc_lane_stand_in ();
endmodule
