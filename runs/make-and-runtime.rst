Make: reruns and run time
=========================

Reruns
------

``make top-picture-routed`` on a cached build restarted the partition's flow
after synthesis and rebuilt it byte for byte. Each stage then listed a sum file
of each input, written by a rule that always runs and rewrites the sum only
when it changes, so that a new date alone would not count. The sum held the
file's path as well as its hash (``sha256sum FILE``), and it was named after
that path. The cached build had named the sums of its results after the path of
another build folder. The sum of ``build/channel/synth/synth.v`` therefore did
not exist yet, and a new sum counts as a change. The floorplan and all later
stages ran again (their results dated 20:45 to 20:47, synthesis 12:09). The
top's stages listed their inputs directly and reran on any new date, a fresh
checkout included.

Now a sum holds the hash alone, a result's sum is named relative to the build
folder (``$(BUILD)/sums/build/...``), every stage of both levels lists sums
(``flow/channel.mk``, ``flow/top.mk``), and results that pattern rules make are
kept rather than deleted as intermediates. Each writer of a sum uses a separate
temporary file, since two makes may check one sum at once. On the cached build,
a second ``make views gds-channel`` did nothing in 1.1 s. A partition rebuilt
on unchanged sources, and both levels built from a clean checkout, gave the
same ``final.def`` byte for byte (partition d5f84cc2, top e6a308df as sha256
prefixes). Their GDS files differ from one build to the next in the library and
structure dates alone (984 bytes of 34 MB for the partition). A GDS is
therefore compared by its DEF. The message of commit c954707 says that the GDS
came out byte for byte as well, which was read before the rebuilt GDS had been
written.

That was not the whole cause. After the closing run at commit 331c8ce,
``make handoff`` in its build folder began again at the partition's synthesis,
then its floorplan, shift repair, final database and views, and went on to the
top's early stages before it was stopped. On a fresh build folder of the same
commit, ``make views gds-channel`` followed by ``make top-gds`` did the same:
the top's build began with the partition's synthesis. Make's ``--debug=why``
gave the reason as "unknown reasons", every prerequisite of the synthesis
being older than its netlist, and make's database (``make -p``) listed the
sums and the results as intermediate files. The Makefile had marked its
results with ``.SECONDARY:`` and no prerequisites, so that make would keep
them; GNU make 4.4.1 then treats every file as intermediate, and handles an
intermediate prerequisite otherwise than a plain one, so that a stage could
be remade though none of its sums had changed. That the marking alone made
the difference is what the test below shows; the path inside make that
leads to the rerun was not traced further.

Since commit 2c167c6 the Makefile says ``.NOTINTERMEDIATE:`` instead, which
keeps every file and leaves none intermediate. Two copies of that cached
state, the partition built and the top not yet, were each given ``make
top-gds``: with the old Makefile it began again with the partition's
synthesis, and with the new one it began with the top's own synthesis. A second ``make
views gds-channel`` on the new one ran nothing, in 2.6 s. In the run
at commit 2c167c6 the top's build step began with the top's synthesis (its
log ``build/signoff_top-build.log``), and ``make handoff`` after the run
started from the hand-off views (run record "Closing sign-off run").

Run time of make signoff
------------------------

``make signoff`` builds both levels from the sources, runs the partition's
sign-off beside the top's build, then the top's sign-off, which reads the
partition's report, and then the own checks. From a clean checkout of commit
3d5df0a at eight threads:

.. list-table::
   :header-rows: 1

   * - step
     - started
     - ended
   * - the partition from synthesis to its views and GDS
     - 22:46
     - 22:49
   * - the partition's sign-off, beside the top's build to GDS (22:49 to 22:56)
     - 22:49
     - 23:14
   * - the top's sign-off, its timing audit about 2 h 5 min a mode
     - 23:15
     - 02:16
   * - own checks (flat timing, Gray spread, layout checks, floorplan, scan
       simulation, four-state check)
     - 02:16
     - 02:41

The run was started at the beginning of a working session and ended inside it.
Make reported 234 min 59 s of wall time (the make summary in the run record
"Closing sign-off run"). The machine was shared with other runs for parts of
it: two clean CI runs, the partition's release run, the own checks run once by
hand, and from 02:19 a run of the top's audit checks with ``--record``.

At commit 331c8ce, which gives the top's sign-off eight cores instead of six,
the same command from a clean checkout took 211 min 55 s with no other run on
the machine: the partition to its views and GDS in 1 min 36 s, its sign-off in
24 min 28 s beside the top's build of 4 min 27 s, the top's sign-off in
173 min 24 s and the own checks in 12 min 23 s (run record "Closing sign-off
run").

At commit 2c167c6 the same command from a clean checkout
took 4 h 43 min up to the end of the top's sign-off: the partition to its
views and GDS in 2 min 10 s, its sign-off in 41 min 37 s beside the top's
build of 7 min 54 s, and the top's sign-off in 239 min 16 s; the own checks
then took 39 min 59 s, and the whole 5 h 23 min. A clean CI run at
a lower priority shared the machine from 13:10 to 13:32. The top's two audit
sessions ran from 14:09 to about 16:54, against 09:29 to 11:36 at commit
331c8ce: single-threaded searches on the same layouts took about 30%
longer, while the top's mutant check took 1,288 s against 1,651 s. Nothing in
the logs says why; the machine had been restarted between the two runs.

Continuous integration
----------------------

``.ci/run`` from a clean clone with an empty ``HOME`` took 20 min 44 s at
commit 0759183 and failed there. The top's early sign-off on its synthesized
netlist found the scan inputs' bound and hold exception matching no path,
because the synthesized top has no scan chains of its own and the partitions'
scan pins are now timed only against tclk, which the functional mode holds low.
``make ci`` now runs the benches, coverage and mutants of both levels beside
the layout half (the partition's flow, its equivalence proof, early sign-off
and floorplan check, the floorplan check's self-test, and the top's early
sign-off on its placed layout, where its chains carry the scan inputs' paths).
No check was dropped. At commit 989c70b the same clean run passed in 15 min
13 s, with the closing run's top sign-off on the machine beside it.
