# ECO on the routed compact layout of commit 5d7ca19 (compact-r6)
#
# The ECO round left one hold miss at FF on OpenRCX wires, -6.3 ps at
# u_merge_filter_gate.u_colloc_store.write_data_q[6]_reg/D. Its clock comes
# 45 ps after that of u_seed_intake.event_beat[14]_reg, which reaches it
# through one NOR2. Both registers move from LVT to RVT, which gives +5.1 ps
# at FF, +16.1 ps at TT and leaves setup through them over 600 ps at SS. The
# flavours share footprint and pins, so no wire changes. The hook stops the
# flow where either register has another cell or place, as in the base's
# layout, since another layout's hold misses need their own repair.

set block [ord::get_db_block]
set rvt [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]

# Name and place of each register in that layout
set swaps [list {u_seed_intake.event_beat\[14\]_reg} {61236 21330} \
            {u_merge_filter_gate.u_colloc_store.write_data_q\[6\]_reg} {61020 21870}]

foreach {name place} $swaps {
  set inst [$block findInst $name]
  if { $inst == "NULL" || [[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L" || [$inst getLocation] ne $place } {
    error "compact_final_pre: $name is not the LVT SDFHx1 at $place of the layout this ECO was made for"
  }
  $inst swapMaster $rvt
  puts "ECO: $name to SDFHx1_ASAP7_75t_R"
}
