Run 09: the frozen layout under the kit update, before any edit
================================================================

The frozen routed layout timed with the extraction rules of the kit update, whose M1 to M7 capacitance
is 12% higher (``make kit-update``, checked by ``make kit-update-check``). Two views of it were taken,
both on the frozen layout that run 08 judged: the sign-off command's timing alone,
``signoff run signoff/osuna_pme_eco.toml --only timing -D layout=osuna_pme -D stage=6_final``
(with the ECO configuration of commit a9933c8, which differs from it only in a comment), and the
layout tool's own timing by path class, ``make eco-whatif`` (eco/timing_classes.tcl, re-run with the
100 ps window at commit ff2f3b9).

Sign-off timing
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, kit's rules (run 07)
     - Frozen, raised rules (this run)
   * - Setup, func, SS
     - +47.3 ps
     - +40.2 ps
   * - Setup, shift, SS
     - 
     - +539.7 ps
   * - Hold, both modes, FF
     - +5.7 ps
     - +5.7 ps
   * - Hold, both modes, SS
     - 
     - +17.6 ps

The 12% capacitance costs 7 ps of setup on the worst path and nothing of hold. The slack, parasitics,
corners and electrical checks all pass on the frozen layout with the raised rules. What fails it is only
the banned cells.

Banned instances
----------------

The frozen layout holds 496 banned instances and no banned flop: synthesis bars DFFHQNx1, and the scan
swap makes every register an SDFHx2.

=================  =====
Master             Count
=================  =====
FAx1_ASAP7_75t_L   272
FAx1_ASAP7_75t_R   176
MAJx2_ASAP7_75t_L  22
MAJx2_ASAP7_75t_R  26
=================  =====

Paths by class
--------------

Worst path of each class within 100 ps of failing, from the layout tool's timing (func mode, extracted,
5% OCV). Its setup slack reads about 13 ps under the sign-off command's. A class that is missing had no
end within 100 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup SS, kit's rules
     - Setup SS, raised rules
     - Hold FF, raised rules
     - Worst path under the raised rules
   * - snoop fan-out to the tags
     - +39.8 ps
     - +35.4 ps
     - +13.1 ps
     - snoop1_req[24] to u_snoop.snoop_ready[1] (setup)
   * - copy buffer to the south band
     - over 100 ps
     - over 100 ps
     - +15.0 ps
     - hold_data_q[1][156] to u_buffer3 wd_in[28] (hold)
   * - feedthrough crossing
     - over 100 ps
     - over 100 ps
     - +8.9 ps
     - stage2_q[498] to stage2_q[499] SI (hold)
   * - scan-in
     - over 100 ps
     - over 100 ps
     - +6.1 ps
     - g_frame[23].dst_q[22] to g_frame[0].dst_q[22] SI
   * - ports
     - +87.8 ps
     - +79.2 ps
     - +8.9 ps
     - remap_ready to u_quiesce.state_q[2] (setup), s_axil_wdata[3] (hold)
   * - slot table (register to register)
     - +35.0 ps
     - +27.3 ps
     - +12.2 ps
     - u_bitmap.count_slot[1] to u_slots.fifo_count_q[6]

The plan kept about 91 ps of setup on the long-wire paths for this. The copy buffer and the feedthrough
still have over 100 ps, and the snoop fan-out lost 4.4 ps. The worst setup path is not a long wire but
the slot table's completion count behind the bitmap's count slot, which lost 7.7 ps and keeps 27 ps. Hold
moves by under a picosecond anywhere, because the raised capacitance slows launch and capture clocks
alike.

Plan for the ECO
----------------

No path class needs repair for the capacitance alone, so the ECO is the swap of the 496 cells, with repair
kept to what the swap itself costs. The adders are what matter. A first trial made each carry a majority
gate (AO222x2) and an inverter. On global routes the ripple adder of the settle deadline then lost 314 ps
(u_regs.cfg_settle_q[1] to u_slots.deadline_base_q[16]), and a full repair resized 1,883 cells and added
1,192 hold buffers to win it back. The ECO therefore keeps one gate a bit on the carry, AOI21 (or AO21
for a majority cell) of the carry input with OR2 and AND2 of the other two, as the plan's Kit update
section gives. With that the swap lost 5 ps on global routes.
