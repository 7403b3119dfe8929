Macro derates
=============

The kit's SRAM and register file views are characterized at TT only. Up to release 1.4 the constraints derated them by 0.90 early and 1.10 late on cell delay, at every corner, and left their setup and hold checks at the view's 50 ps. Sign-off at SS therefore timed an SRAM read at 240 ps, while the kit's own flops take up to 1.60 times their TT clock to output at SS. The specification's section Macro derates now derives the macros' derates from that spread: 1.69 late and on both checks at SS, 0.63 early at FF, and the typical-only 10% on the other side of each corner. Both levels' SDCs of both modes take them, and so does flat timing.

Sign-off's own reading of the partition SDC at SS shows the derates it applied::

   set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
   set_timing_derate -cell_check -early 1.690000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
   set_timing_derate -cell_delay -late 1.690000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
   set_timing_derate -cell_check -late 1.690000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]

At FF it reads 0.63 early on delay and 1.10 on the rest, and at TT 0.90 early on delay and 1.10 on the rest.

Before and after
----------------

``make macro-paths`` times the paths launched or captured at the macros on the netlists and parasitics of a sign-off run, in functional mode (sign-off's slack check covers shift mode too). Runs macro-34d8e28 and macro-4091010 timed release 1.4's layouts, rebuilt in the main build folder with final DEFs equal to release 1.4's, from the parasitics of one ``signoff run --only timing`` at each level: macro-34d8e28 with release 1.4's SDCs and macro-4091010 with the new ones. Run release-b64fe6c is release 1.5, after the swap stage below. Slack in ps. All figures rest on the typical-only views and the derived derates, so they are estimates.

.. list-table::
   :header-rows: 1

   * - paths
     - release 1.4, old derates (macro-34d8e28)
     - release 1.4, new derates (macro-4091010)
     - release 1.5 (release-b64fe6c)
   * - partition, setup at SS from the SRAMs
     - +113.7
     - -14.9
     - +18.0
   * - partition, setup at SS to the SRAMs
     - +152.1
     - +117.6
     - +104.3
   * - partition, hold at FF from the SRAMs
     - +180.5
     - +121.7
     - +121.1
   * - partition, hold at FF to the SRAMs
     - +24.0
     - +19.0
     - +19.7
   * - partition, hold at SS to the SRAMs
     - +116.9
     - +82.4
     - +83.2
   * - top, setup at SS from the register files
     - +436.2
     - +307.5
     - +307.4
   * - top, setup at SS to the register files
     - +88.3
     - +53.8
     - +53.7
   * - top, hold at FF from the register files
     - +175.3
     - +116.4
     - +116.5
   * - top, hold at FF to the register files
     - +28.6
     - +23.6
     - +23.7

Only one kind of path failed: the compare of an SRAM's read key with the lookup key into the pending table's state bit ``u_pending.state[n][1]``, 15 endpoints from -14.9 to -8.4 ps. The read, at 368.4 ps in place of 239.8 ps, was all of the change::

   Startpoint: g_way[2].u_memory.u_macro
   Endpoint: u_pending.state[14][1]$_DFFE_PP_
    219.3  219.3   clock network delay (propagated)
    368.4  587.7 v g_way[2].u_memory.u_macro/rd_out[58] (fakeram_256x128)
     51.2  638.9 ^ _18039_/Y (XOR2x2_ASAP7_75t_R)
     44.6  683.6 ^ _18041_/Y (AO33x2_ASAP7_75t_R)
     61.0  744.6 ^ _18046_/Y (AND5x1_ASAP7_75t_R)
   ...
           -14.9   slack (VIOLATED)

Every other macro path kept at least 19 ps. The SRAM inputs' hold at SS lost 34.5 ps to the check of 84.5 ps and keeps 82 ps, since the slow corner's data paths are long. The register files' setup check of 84.5 ps at SS takes 34.5 ps from the read address path and leaves 53.8 ps.

Fix
---

The ECO is a stage of its own on the routed partition (``make partition-vt-swap``, flow/eco/vt_swap.tcl), after the spare cells. In a session with the slow corner alone, it takes the worst path from an SRAM below a margin of 10 ps and gives each of its gates the SLVT twin, until no such path is left. A cell and its twin differ only in the threshold implant, with the same size and pins, so no cell moves and no wire changes. The margin covers the few ps by which flat timing reads the block worse. The stage swapped 28 gates on four compare trees: XOR2 and XNOR2, AO221, AO33, AND5, NOR2, OR3 to OR5 and inverters, and the two AO32 gates in front of the worst endpoint of each tree. Its own timing, on the router's extraction, read -22.3 ps before and +14.4 ps after::

   margin: 10 ps
   worst setup slack from the SRAMs: -22.3 ps before, 14.4 ps after
   worst hold slack from the SRAMs: 156.5 ps before, 156.5 ps after
   cells swapped: 28

The final DEF differs from release 1.4's in those 28 cell names and nothing else, and sign-off's ``frozen`` check against release 1.3 passes with ``cells_resized`` 28. The worst SRAM path after the swap is way 3's, whose trunk was above the margin and kept its cells::

   Startpoint: g_way[3].u_memory.u_macro
   Endpoint: u_pending.state[13][1]$_DFFE_PP_
    368.4  590.2 ^ g_way[3].u_memory.u_macro/rd_out[59] (fakeram_256x128)
     51.1  641.2 v _18191_/Y (XOR2x2_ASAP7_75t_R)
   ...
     43.8  874.5 v remap2832/Y (OR5x1_ASAP7_75t_SL)
   ...
            18.0   slack (MET)

The top needed no change. Flat timing of the whole block reads +14.5 ps at SS on that path of ``u_partition0``, against +15.7 ps in release 1.4, whose worst path crossed the hierarchy.

Chain
-----

The layouts of releases 1.2 to 1.4 are built again by each ``make`` from release 1.1's, and the spare stage checks its start against release 1.3's final DEFs byte for byte. A first trial with the new SDCs everywhere stopped at that check: synthesis mapped the partition slightly differently under the new derates, so the functional ECO's new gate took another name (``_20406__eco3368`` in place of ``_20181__eco3368``). Synthesis and the functional ECO now read the partition SDC of release 1.1's commit from the clone's history, and the chain gives release 1.4's final DEFs again, byte for byte. Sign-off, the views, flat timing and the swap stage read the new SDCs.

Not run or not judged
---------------------

- The derates rest on the kit's flops, not on a characterized macro. The kit's SRAM-threshold flops spread further (1.67 times at SS, 0.65 times at FF), and with those an SRAM read at SS would count about 13 ps more.
- Shift mode is not in the report. Sign-off's slack check times it with the same derates.
- Flat timing was not run on release 1.4's layouts with the new derates.
