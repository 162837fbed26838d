Bench runs
==========

``bash .ci/run`` on a clean clone of commit e407925 ran ``signoff run signoff/kenema.toml --only lock,design,bench,coverage,mutants -j 12``. Every check passed (SIGNOFF PARTIAL, since the run was limited to these checks):

========================  ======================================
Figure                    Value
========================  ======================================
bench runs                12 of 12 pass
bench_frame_cycles        3,417 (limit 4,000)
lines covered             99.4%
branches covered          98.9%
mutants caught            26 of 30 (86.7%)
control mutants caught    14 of 20 (70%)
========================  ======================================

The same run then took the flow through global placement, passed the floorplan check with its three failing cases, and passed ``signoff run --early`` (lock, constrained, exceptions, sdc). A second run at commit 83c47e6 added the proof of the scan-input exception and its failing case, and passed.

Ten mutants survive. Most sit where the pins cannot reach: the BIST compare paths, which need a faulty memory, bit 10 of FRAMES, which needs 1,024 frames, a one-cycle synchronizer latency, and a window read enable stuck on. Two control survivors were printed: the constant in ``back_cycles + 1`` of the frame scheduler and the ``quiet`` case of the BIST controller's read enable. Gate-level simulation has not run.
