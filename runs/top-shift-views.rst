Top level: shift-mode paths through the partition pins
======================================================

The partition's timing views were written from its functional constraints
alone, so they carried arcs for cclk, rclk0, rclk1 and ring_clk and none for
tclk. Because the top's shift mode holds those four clocks low, its sign-off
saw no path through a partition pin there. The scan links between the top and
the partitions, ``scan_en`` and the resets into the partitions were timed only
by flat timing. On the landed layout (commit f86d0de) flat timing read these
shift-mode hold misses, all on paths from a clocked input port, which it left
to sign-off:

.. list-table::
   :header-rows: 1

   * - corner
     - misses
     - worst
     - example
   * - SS
     - 23
     - -29.2 ps
     - ``scan_in[4]`` to ``u_ch0/u_tracker.g_entry[11].value[2]$_DFF_P_/SI``
   * - FF
     - 56
     - -18.7 ps
     - ``scan_in``, ``scan_en`` and ``cclk_rst_n`` into partition registers

Fix
---

``make views`` now writes each corner's view in two sessions, one from each
mode's constraints (without their port drivers), and
``flow/channel/merge_views.py`` adds the shift view's tclk arcs to the
functional view, with the shift view's table templates under separate names.
Each view then holds 1,371 functional and 1,371 shift-mode timing groups. The
top holds tclk low in its functional mode, as it holds the functional clocks
low in shift mode, so the tclk arcs stay idle there.

With tclk arcs in the views, the top's shift repair on its global routes found
263 hold misses at partition pins (worst -99.6 ps) and inserted 1,169 hold
buffers. With tclk also moved beside cclk (run record "Top level: timing audit
time"), it found 141 misses and inserted 639 buffers. In the closing layout,
166 hold buffers sit between the scan input ports and the partitions' scan
pins (run record "Top level: hold buffers by cause").

Flat timing names every path that it leaves to sign-off, and the sign-off run
of the same layout times those paths through the views.

After
-----

Flat timing of the closing layout (``make flat-timing LEVEL=top`` on the
sign-off parasitics of that layout) met every path at both corners in both
modes, with no violating endpoint and therefore nothing left to sign-off:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +31.56 ps
     - +15.05 ps
   * - func FF
     - +227.40 ps
     - +0.62 ps
   * - shift SS
     - +179.48 ps
     - +15.04 ps
   * - shift FF
     - +471.42 ps
     - +0.62 ps

The worst functional hold at FF is the partition's own (+0.585 ps in its
sign-off), and flat timing reads it no worse. A path from a clocked input port
or to an output port that missed would be printed with its ends under "left to
sign-off", because flat timing counts the port budgets from a mean clock
arrival that takes in the partitions' registers, where sign-off takes the
top's registers alone.

The closing sign-off run times the same paths through the views. Its shift
sessions (``timing/shift/SS/sta.tsv`` and ``FF``) hold a hold check at each of
the 5,128 partition pins that have one, among them::

    slack  min  hold  0  0.085254  u_ch4/scan_in[0]  scan_in[32]     (worst scan link, SS)
    slack  min  hold  0  0.032030  u_ch4/scan_in[0]  scan_in[32]     (worst scan link, FF)
    slack  min  hold  0  0.102836  u_ch0/scan_in[4]  scan_in[4]      (SS; -29.2 ps flat before)
    slack  min  hold  0  0.465670  u_ch0/scan_en     scan_en         (SS)
    slack  min  hold  0  0.255700  u_ch0/scan_en     scan_en         (FF)
    slack  max  setup 0  0.336894  u_ch5/cclk_rst_n  cclk_rst_n      (bound, SS)

``cclk_rst_n`` has no hold check in shift mode by its written exception, as at
the partition, and its bound is met. The top's sign-off slack check passes
(42 of 42 items) with +9.9 ps of hold at FF in both modes.
