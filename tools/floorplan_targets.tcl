# floorplan and scan targets of each level, which the floorplan check holds the database and the flow's settings to

# A pin rule is {pattern edge first last layer}: ports that match lie on that edge, on that layer, between the two
# fractions of the edge counted from its south or west end. The first matching rule binds. A macro rule is
# {regexp orientation} on the instance name without escapes.
switch $block_name {
  dfe_tile {
    set target_utilization 0.60
    set max_utilization 0.70
    set target_layers {M1 M5}
    set target_supply_pin_layer M5
    set target_scan_chains 2
    set target_macro_halo 0
    set target_pins {
      {* north 0 1 M5}
    }
    set target_macros {}
  }
  dfe_top {
    set target_layers {M1 M7}
    set target_supply_pin_layer M9
    set target_scan_chains 16
    set target_macro_halo 0.54
    set target_pins {
      {in_* west 0.64 1 M4}
      {out_* east 0 0.65 M4}
      {rst_n south 0.81 1 M5}
      {reg_* south 0.81 1 M5}
      {clk south 0.49 0.51 M5}
      {scan_en south 0.50 0.52 M5}
      {scan_* south 0 0.81 M5}
    }

    # The west column of every bank pair is mirrored so that its pins face the pin channel. Input pair p holds banks
    # 2p and 2p + 1 in its west column and 2p + 16 and 2p + 17 in its east column; output pair q holds banks
    # 16q to 16q + 7 in its west column.
    set target_macros {
      {{^u_tile_[0-3]$} R0}
      {{^u_tile_[4-7]$} MX}
      {{^u_feeder\.bank\[([0-9]|1[0-5])\]\.} MY}
      {{^u_feeder\.bank\[(1[6-9]|2[0-9]|3[01])\]\.} R0}
      {{^u_collector\.bank\[([0-7]|1[6-9]|2[0-3])\]\.} MY}
      {{^u_collector\.bank\[([89]|1[0-5]|2[4-9]|3[01])\]\.} R0}
    }
  }
  default {
    error "no floorplan targets for level $block_name"
  }
}
