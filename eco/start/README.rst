Release 1.1's top RTL
=====================

These are the files of ``rtl/top`` that release 1.2 changed, as they stand in commit 860f27e,
release 1.1. They are copies of that commit's files and are never edited.

The top's layout flow synthesizes them in place of the current files (``make
synth-binner-start``), with the rest of ``rtl/`` unchanged, so that ``make binner-finish``
rebuilds release 1.1's routed top. Its netlist and its routed DEF come out byte-equal to release
1.1's, and that database is the start of the spill bit's functional ECO in ``eco/spill_bit``.
The sign-off of the top compares the ECO's result with it in its frozen check.
