First whole sign-off run of the top, and the grid and stream fixes
==================================================================

A whole ``signoff run`` of ``kindersley_tlb`` on the routed top-008 (644482d, 24 minutes with 14 cores)
gave SIGNOFF FAIL. Most checks failed only on pending rows under which nothing failed any more. Six items
failed on their own.

What failed
-----------

::

    OPEN  structure  fail constant_output: 11 constant outputs not listed under [[allow]] ...: miss_data[53], ...
                     fail unread_input: 69 unread inputs not listed under [[allow]] ...: fill_data[94], ...
    OPEN  crossings  fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
    OPEN  ir         fail drop/VDD: 5.2441 % (at most 1.6), 36.7 mV at clone_1_u_request_spine_g_lane_0__u_lane_gate_u_icg (52.056, 142.29)
                     fail drop/VSS: 4.3364 % (at most 1.6), 30.4 mV at clkbuf_8_2__f__05025_ (278.37, 146.88)
    OPEN  lvs        fail gds/cells: 8 cells differ between the GDS and the database: u_slice4 (tlb_slice) is not at its place in the GDS, ...
    OPEN  drc        fail rule/ACTIVE.S.2A: 17447 of 'Min. horizontal spacing between ACTIVE ...' at (335.69, 164.48) in kindersley_tlb, ...
                     (and 48 more rules, every marker in the spine or the south row)
    OPEN  record     error run: runs/signoff.csv has no row for kindersley_tlb

Diagnosis and fixes
-------------------

- Drop. The drop sat in the spine and the south strip: 46 mV at the worst pin by ``make ir-report``, against
  5 to 7 mV at the slices' pins. The DEF had 102 M5 supply straps where the grid asks for one pair every
  5.4 um: the floorplan script had set ``m5_pitch`` to the M5 track pitch in database units (48) for the slice
  grid, and the grid script, sourced after it, read that as 48 um. The top's own cells were fed only along
  their M1 rails between straps 48 um apart. The floorplan now keeps that value under its own name, and
  ``scripts/check_floorplan.py`` measures the gap between each net's M5 straps in every band clear of the
  slices: it reports a 48 um gap on top-008 and 5.4 um on top-009.
- Layout stream. The stream script passed the slice's LEF by a relative path, which the reader resolves
  from the DEF's folder. It skipped the file with only a warning, the slice placeholder had no size, and the
  four mirrored slices of the north row were placed one slice height low, over the spine and the south row.
  Every drc marker and the lvs failure came from there. ``scripts/merge_gds.py`` now makes every path absolute
  and stops on a missing file.
- Structure. The 11 constant outputs are the miss request's zero field ``miss_data[63:53]``. The 69 unread
  inputs are the lookup page offset ``lk<p>_req_data[11:0]``, the reserved fields ``fill_data[95:94]`` and
  ``inv_data[63:47]``, and ``reg_addr[1:0]``. The interface specification defines each one as zero or
  ignored. They are listed under ``[[allow]]`` with that reason.
- Crossings. Sign-off does not search shift mode, so the shift-mode entry for the reset pins matched nothing.
  It was removed.

After the fixes
---------------

The top was rebuilt from the floorplan on the same slice (top-009, 7 minutes), and sign-off ran
``--only ir,lvs,drc,structure,crossings,slack`` (30 minutes with 8 cores):

==========  ===============================  =========================================
check       top-008                          top-009
==========  ===============================  =========================================
ir          VDD 5.24%, VSS 4.34%             VDD 0.77%, VSS 0.69% (5.40 and 4.83 mV)
lvs         8 cells misplaced, not traced    passes
drc         49 rules with markers            passes (444 of 2,220 windows, as sign-off draws them)
structure   80 unlisted ports                passes
crossings   1 entry matching nothing         passes
slack       +21.1 ps setup, +6.9 ps hold     +13.8 ps setup, +6.5 ps hold
==========  ===============================  =========================================

Each item in this run failed only on its stale pending row. The flow itself read +17.6 ps setup and +5.9 ps
hold on top-009, with 32,297 cells, 77.4% utilization and 5,579 hold buffers.
