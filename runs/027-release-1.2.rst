Run 027: release 1.2
====================

Release commit d0c10da (the change of run 026 and the figures of r15 in
``runs/signoff.csv``). Every build below gave ``final.def`` md5
ef742ca3b8eaac643d592976f44cf655, and each start build the release 1.1
DEF (5094451f...), which ``make start`` checks.

r15: record run
---------------

``SCC_SIGNOFF_RUN=<folder> signoff run signoff/cording_scc.toml --record``
on the change layout in the working folder (flow at fcf0ac2, 17:28 to
18:54)::

  SIGNOFF PASS cording_scc: 31 passed; not applicable: rebuilt, levels, record

``make checks`` on the same layout: ``checks: all passed`` (clock slew
0.229 ns, clock-net rule on 781 nets, skew 0.524 ns, scan chains of 1,076
to 1,080 flip-flops, 1,051 hold latches and 8 lockup latches on their
clocks, reset to known outputs, grid current 0.097 of the limit, nothing
on TopMetal2). ``make handover`` wrote the hand-over set; its abstract
check passed (652 signal pins) and its model check passed (8 models, an
empty known-differences list). ``signoff lock`` in the working folder:
``LOCK PASS``.

An earlier record run on the layout before fcf0ac2 was stopped after it
failed ``clocks``, ``parasitics``, ``power`` and ``ir`` (run 026,
section Sign-off).

r17: --release
--------------

A clean clone, first made at f4f34e8, whose ``make final`` stopped in a
loop of the change netlist's rule (mended in b3c20a0) after building the
start; the clone was then fast-forwarded to d0c10da with no local change
(``git status`` clean) and ``make final`` finished there from the files
it had, by their content (to 18:58). Then, in that clone (18:58 to 19:38)::

  SCC_SIGNOFF_RUN=$PWD/build/signoff/release signoff run signoff/cording_scc.toml -j 8 --release --out $PWD/build/signoff/release
  SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels

``lock`` is not applicable in a clone, which has no locked limits beside
it. ``record`` passed 16 of 16 items against the committed
``runs/signoff.csv``, and ``frozen`` 7 of 7.

r16: make signoff
-----------------

``make signoff TOOL_THREADS=6`` on a fresh clean clone of d0c10da (18:54
to 20:33): ``make start`` built release 1.1's layout from 660b5b3 and found
its md5, the change's netlist, plan and stages followed, then::

  SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels

with ``frozen`` 7 of 7, ``faults`` 7 of 7 and ``record`` 16 of 16.
``make checks`` ended ``checks: all passed`` with the same lines as in the
working folder, and ``make handover`` wrote 55 files from the clean commit
d0c10da, with ``check_abstract: PASS (652 signal pins, ...)`` and
``check_models: PASS (8 models, 0 known differences listed)``.

CI: ``bash .ci/run`` on a fresh clone of 0cf2bd1, in a bare environment
with no home folder, ended ``ci: 11 passed, 0 failed``, and so did the
same on a fresh clone of c31dd6e, after the release runs.
