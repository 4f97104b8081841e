Partition placement
===================

Both partitions were synthesised at full size (``CHORDS = 3``), floorplanned at 53% from their
counted area, scan-replaced and placed, then repaired for setup at SS. The make targets are
``place-LEVEL`` and ``repair-LEVEL``.

Bank pin channels
-----------------

The first placements packed logic deep into the shared pin channels between bank pairs. Over
the banks no horizontal layer up to M5 is free, so nets between channels had to detour through
the logic strip, and the global-route estimate overflowed badly, nearly all of it on M2 over
the banks. We put a partial placement blockage over each channel. It steers global placement
only and is removed before legalisation, because the legaliser treats it as hard (DPL-0036).

====================  ==============  ============  ============
level                 no blockage     30% density   10% density
====================  ==============  ============  ============
``morph_stage``       42,090          30,018        9,200
``morph_tophat``      not run         43,155        17,267
====================  ==============  ============  ============

The 10% density is now the default (``CHANNEL_DENSITY``). It costs slack in the top-hat
partition, whose logic moves further from its banks (+46.4 ps after repair at 30%, +12.3 ps at
10%). The remaining overflow is still on M2 over the banks, so the partitions will not route
clean as they stand. This is the next work for routing.

Setup at placement
------------------

From the stage's repair log::

    worst slack max -29.1        (placed)
    worst slack max 0.9          (after repair_timing)
    tns max 0.0
    Design area 25411 um^2 54% utilization.

The worst path after repair runs from ``rst_n`` (450 ps input budget) to
``g_chord[1].forward_position[0]``, then a bank write-data pin at +1.5 ps. The top-hat partition
went from -224.9 ps to +12.3 ps. Both are inside the 5% (44 ps) the specification allows at
placement.

=================  ===============  ==================  ============  =============
level              WNS placed (ps)  WNS repaired (ps)   utilisation   SLVT (placed)
=================  ===============  ==================  ============  =============
``morph_stage``    -29.1            +0.9                53.5%         6.2%
``morph_tophat``   -224.9           +12.3               53.6%         5.5%
=================  ===============  ==================  ============  =============

What went unchecked: hold (no clock tree yet), the SRAM clock offset of the clock plan (not in
the scripts yet), and routing.
