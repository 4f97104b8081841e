Stage clock tree with the project's hooks
=========================================

After the stock-tree trial, we added the project's own hooks for the clock-tree step of the
partitions (``flow/cts_prepare.tcl`` and ``flow/cts_repair.tcl``) and ran them on the placed
stage, judging the result right after the tree. Nothing was routed.

What the hooks do:

* Before the tree, clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``) and the
  clock pins of the 13 SRAM macros are taken off the net, so the tree builder does not give
  them a macro tree of their own. The tree is built of BUFx12.
* After the tree, the committed SDC is read again with ``::clock_tree_built`` set, so the port
  budgets count from the registers' mean arrival as sign-off counts them. Each SRAM is then
  hung on the ungated ``clk`` tree net whose arrival at FF puts its clock pins about 50 ps ahead
  of the registers' mean, through a BUFx12 beside its pins. Setup and hold are then repaired at
  both corners, with the HB delay cells allowed.

Run with ``make cts-morph_stage`` (8 threads, 4 min 31 s from the placed database), judged in
a separate session that reads the committed SDC after the tree. Three versions of the hook
were run; the table gives each.

==============================  ======================  ====================  ========================
figure                          SRAMs on tree nets      buffer per SRAM       delay corrected, HB cells
==============================  ======================  ====================  ========================
setup SS, WNS / TNS (ps)        -0.7 / -0.7             -3.9 / -4.6           -2.6 / -9.1
setup FF, WNS                   +98.6                   +146.6                +155.4
hold SS, WNS / TNS (ps)         -109.0 / -45,786        -84.2 / -18,697       -28.2 / -32.2
hold FF, WNS / TNS (ps)         -109.8 / -61,018        -109.8 / -21,870      -42.2 / -810.3
hold buffers (cell area)        13,976 (8.11%)          10,792 (6.38%)        11,137 (8.95%)
``clk`` skew, SS / FF (ps)      148 / 100               117 / 67              104 / 61
SRAM lead at FF (ps)            -77 to +39              +8 to +44             +41 to +67
==============================  ======================  ====================  ========================

Against the stock tree (15,396 hold misses, 8,540 hold buffers and a hold WNS of -596 ps), the
port budgets now hold except at a few registers, and the hold buffers stay under 10% of cell
area. From the last repair::

    [INFO RSZ-0046] Found 356 endpoints with hold violations.
    final | ... | -39.378 | -665.555 | u_column_pass.row_pad[10]$_SDFF_PN1_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

What is left comes from the tree's structure, not from repair:

* Setup at SS (-2.6 ps) is between gated branches of the forward extrema, clocked about 94 ps
  apart.
* 33 of the 61 hold misses at FF are the link receiver's input registers, which sit 26 to 33 ps
  after the mean arrival; the worst (-42.2 ps) is ``rst_n`` into a row status register. An HB
  cell adds 34 ps at FF but about 103 ps at SS, so repair cannot add one without breaking setup.
* Insertion at SS is 322 to 426 ps (mean 382 ps), well over the plan's 250 ps inside a
  partition, and the skew of 104 ps at SS is already over the 100 ps for both levels.

Next: balance the gated branches (per-leaf ``insert_buffer`` or the tree builder's level
balancing) and pull the port registers to the mean. ``scan_out[0]`` now meets setup in
functional mode (+87.8 ps), but its chain tail is still about 220 um from the port.

Not measured: clock slew on the new SRAM feeds, the shift mode, routing with HB cells. The
hooks also apply to ``morph_top``, where the H-tree will need its own.

Top-hat partition with the same hooks
-------------------------------------

The same hooks on the placed top-hat partition (``make cts-morph_tophat``, 8 threads, 55 s),
judged the same way:

=====================================  =========================
figure                                 ``morph_tophat``
=====================================  =========================
setup SS / FF, WNS (ps)                +3.8 / +156.7
hold SS / FF, WNS (ps)                 +18.9 / -50.6 (TNS -2,372.7)
hold buffers (cell area)               472 (2.76%)
``clk`` insertion at SS, mean (ps)     252.5 (skew 69.4)
``clk`` insertion at FF, mean (ps)     146.7 (skew 54.5)
SRAM lead at FF (ps)                   5 to 25
=====================================  =========================

From the repair::

    [INFO RSZ-0046] Found 121 endpoints with hold violations.
    final | 183 | 0 | 0 | +0.0% | -49.954 | -2287.722 | u_output.skid_valid$_SDFFE_PN0P_/D

The hold misses end at the output stage's skid register, and the SRAM hook reached only 5 to
25 ps of lead here, because the top-hat's tree is short and no ungated tree net arrives early
enough. Both are open.
