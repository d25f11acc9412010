# ============================================================================
# spine_groups.tcl : start and end pins of the spine path groups
# ============================================================================

# Synthesis keeps the station as a module, whose cells are then named
# g_station[N].u_station/<name>, while a flattened station names them
# g_station[N].u_station.<name>. The station patterns take either separator.

# Gather chain
dict set spine_groups {gather chain} from {
  g_station[*].u_station?g_gather[*].stored[*]*/CLK
  g_station[*].u_station?gather_selected*/CLK
  g_station[*].u_station?gather_count[*]*/CLK
}
dict set spine_groups {gather chain} to {
  u_egress.out_data[*]*/D
  u_egress.skid[*]*/D
}
dict set spine_groups {gather chain} estimate {800 to 850 ps}

# Gather select and take
dict set spine_groups {select and take} from {
  u_egress.packet_active*/CLK
  u_egress.tile_pointer[*]*/CLK
  u_egress.gather_ready_seen[*]*/CLK
  u_egress.credit_count[*]*/CLK
  u_egress.head_full*/CLK
  u_egress.skid_full*/CLK
  u_egress.write_fill[*]*/CLK
  u_egress.round[*]*/CLK
  u_egress.rounds[*]*/CLK
}
dict set spine_groups {select and take} to {
  g_station[*].u_station?gather_selected*/D
  g_station[*].u_station?gather_count[*]*/D
  g_station[*].u_station?gather_closed*/D
  g_station[*].u_station?dr_ready*/D
}
dict set spine_groups {select and take} estimate {station 7}

# Descriptor broadcast
dict set spine_groups {descriptor bus} from {
  u_issue.issue_valid*/CLK
  u_issue.issue_data[*]*/CLK
}
dict set spine_groups {descriptor bus} to {
  g_station[*].u_station?desc_data[*]*/D
  g_station[*].u_station?desc_valid*/D
  g_station[*].u_station?u_desc_gate.u_icg/ENA
}
dict set spine_groups {descriptor bus} estimate {column 3}

# Load bus
dict set spine_groups {load bus} from {
  u_load_dist.bus_valid*/CLK
  u_load_dist.bus_first*/CLK
  u_load_dist.bus_mask[*]*/CLK
  u_load_dist.bus_data[*]*/CLK
}
dict set spine_groups {load bus} to {
  g_station[*].u_station?header[*]*/D
  g_station[*].u_station?header_full*/D
  g_station[*].u_station?entry[*]*/D
  g_station[*].u_station?entry_full*/D
  g_station[*].u_station?entry_slot[*]*/D
  g_station[*].u_station?u_header_gate.u_icg/ENA
  g_station[*].u_station?u_entry_gate.u_icg/ENA
}
dict set spine_groups {load bus} estimate {column 3}
