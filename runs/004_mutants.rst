.. ===========================================================================
.. 004_mutants.rst : first mutant run of the top-level bench
.. ===========================================================================

==================================================
Run 004: mutants of the top level
==================================================

1 Run
=====

``signoff run signoff/matcher.toml --only mutants`` on commit 9684789 drew
30 mutants over all modules and 20 in control logic and ran the twelve bench
runs on each, in 9 minutes. The control draw passed its bar; the draw over
all modules did not.

==============  ========  ====  ============================
Draw            Caught    Bar   Verdict
==============  ========  ====  ============================
all modules     19 of 30  85%   fail (63%)
control logic   18 of 20  70%   pass
==============  ========  ====  ============================

2 Survivors
===========

Each survivor below names what the bench does not yet exercise. They stay as
the pending item ``matcher:mutants:all`` until better tests catch them; the
design is not changed to remove them.

=====  ================================================  ============================================
No.    Mutant                                            Missing test
=====  ================================================  ============================================
0      cluster_queue entry base bit stuck at 0           clusters whose leaf base uses that bit
4      ingress table target compare stuck at 0           single-partition writes checked for effect
6      descent attribute search flag stuck at 0          descents over attribute 9 after a lower one
8      top dedup compaction keep bit stuck at 1          eight new IDs in one cycle at the top
15     directory chip enable stuck at 1                  a test-mode check of the SRAM enables
16     leaf chip enable's test_mode stuck at 0           the same
19     leaf SRAM read bit 111 stuck at 0                 range edges of the second predicate's high
20     directory SRAM read bit 163 stuck at 0            range edges of descriptor 2's low
23     clock-mux select's test_mode stuck at 0           a shift-mode run of the top
24     fabric reset synchronizer first stage stuck       a fabric reset whose release is checked
26     bank scheduler word position compare inverted     clusters that cross a window boundary
98     bank scheduler spread position stuck (control)    as 26
99     AHB SEQ transfer decode stuck at 1 (control)      SEQ transfers in a burst
=====  ================================================  ============================================

Survivors 19 and 20 agree with a weakness found while the bench was
written: random 24-bit values seldom land on a range's edge, and a model
with an exclusive upper bound was not caught either.
