The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made bad on purpose, to see it
fail. None of the bad inputs is kept.

=================================  ==================================================  ====================================================
check                              bad input                                           result
=================================  ==================================================  ====================================================
``flow/check_floorplan.tcl``       placed stage with one bank turned from MY to R0     exit 2, 9 misses, among them "not a mirrored pair",
                                                                                       "pin channel 9.79 um", 1,269 cells in the keep-out
``flow/check_floorplan.tcl``       the same on the top-hat partition                   fails
``constraints/check_placed.tcl``   SDC with ``up_last`` misspelt                       exit 1, "get_ports up_lst matches nothing"
``constraints/check_placed.tcl``   ring output delays removed                          exit 1, 33 unconstrained endpoints
``constraints/check_placed.tcl``   register file moved onto a bank and turned R90      exit 1, overlap, orientation, supply pins with no via
``constraints/check_placed.tcl``   vias over a bank deleted                            exit 1, "VDD is not in one piece"
``model/bank_schedule.py``         chord 4's forward read moved into phase 1           exit 1, 8 conflicts ("bank 3 has F0 and F4")
bench ring and pad-row checks      copies of the RTL with a latency or a bound off     the bench fails
                                   by one
=================================  ==================================================  ====================================================

The checks pass on the real placed databases and tables (see the run table). The bench's
own faults are counted by the sign-off command's mutant check, not here.
