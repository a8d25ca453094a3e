Router markers between the two rows of LLID and counter macros
==============================================================

The first routing of the tree of run 03 was judged at global route first.
With the constraints read after ``clock_tree_built`` (a first try read them
before, showed -164 ps of false setup misses on the stream outputs and
inserted 3,403 needless hold buffers, and was thrown away), it gave::

  [INFO GRT-9038] Overflow of the first routes: 1064 tracks on 878 gcell edges
  [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges
  [INFO GRT-9011] Tightest area (118.6, 83.2) (120.8, 85.5) um: 100% of what
                  detailed routing can fill; 0.0% of the die is above 100%.
  groute: setup at slow wns 19.3 ps tns 0.0 ps, hold at fast wns -7.6 ps

No layer was above 24% of its tracks, so detailed routing started after a
repair on the global routes (+19.8 ps setup, +10.2 ps hold). It finished in
21 s and left 16 markers that no round removed::

  violation type: Metal Spacing
    srcs: net:_021928_ inst:u_drain.g_llid\[0\].u_table.u_macro
    bbox = (47.7010, 202.0800) - (47.7360, 202.1280) on Layer M4
  [WARNING DRT-9910] 16 violations are left after 13 rounds

All lie on the line y = 202.08 um, where the upper row of LLID tables and
counter banks sits directly on the lower row. Each upper macro has
``rd_out[0]`` 0.048 um above its lower edge, so its access wire on M4
cannot keep its spacing from the lower macro's obstruction and supply
straps. The same 16 markers came back on every later placement, the
stitched one included.

Two floorplan changes were tried on copies of ``flow/floorplan.tcl`` in a
scratch folder, through the whole flow:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Router markers
     - Note
   * - Rows abutting (as committed)
     - 16
     - all at ``rd_out[0]`` of the upper row
   * - Upper row flipped (MX and R180)
     - stopped
     - DRT-0073, 796 macro pins off the M4 tracks
   * - Rows 0.96 um apart (20 M4 pitches)
     - 0
     - every other figure within a few picoseconds

The fix belongs to the floorplan: leave 0.96 um between the two rows
(``group_y`` lowered by that much and the upper row raised by it). The
flipped row would need its origin moved onto the track grid as well, so it
was not pursued. With the committed floorplan the timing after extraction
was +12.9 ps setup at SS and +10.0 ps hold at FF.
