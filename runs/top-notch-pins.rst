Top level: router markers at the notch's pins
=============================================

The router ends the top's detailed routing with 170 markers that it does not
mend, and says why (``logs/routed.log``)::

    [WARNING DRT-9950] 170 violations lie between ports or fixed metal and a notch of the die,
    which counts as an obstruction (first: sched_ch0_tag[0]). No wire mends them.

Its report (``reports/route_drc.rpt``) gives each of them as an end-of-line
spacing and a short between a pin and the obstruction, 85 of each. There are
72 on the M5 pins of the read tags on the notch's south-facing edge and 13 on
the M4 pins of the reissue port on its west-facing edge. The shorts are 2 nm
wide and lie on the pins' outer edges::

    violation type: Short
        srcs: net:sched_reissue_channel[0] obstruction:
        bbox = (584.9270, 130.4160) - (584.9290, 130.4400) on Layer M4

Cause
-----

``flow/top/pins.tcl`` places every pin inside the die against its edge, on a
track of its layer, 0.3 um deep, and the pins on the notch's two edges follow
the same rule as those on the straight edges (M5 at about 2.6 um and M4 at
about 2.0 um apart). The router counts the notch of the L-shaped die as an
obstruction, so a pin that ends on the notch's edge touches it. A pin that does
not end on the edge is no pin for the scheduler, which abuts the block there.
The pin script therefore stays as it is. On the straight edges there is nothing
outside the die, and the same pins make no marker.

Check with the deck
-------------------

``make notch-drc`` (``scripts/notch_drc.py``) runs the kit's deck
(``drc/asap7.lydrc`` of the platform) on windows that cover both notch edges
from end to end, 4 um into the die and 1 um past the edge, in pieces of at most
20 um, and on a window of the same size on the straight west (M4 pins) and
north (M5 pins) edges. A marker counts at a pin when it is of the pin's metal
or of its vias and lies within 50 nm of a pin shape on the edge.

On the closing layout (commit 3d5df0a) the deck ran on twelve windows along
the notch, two on its west-facing edge and ten on its south-facing edge, which
held 85 M4 and M5 shapes on the edge between them, one for each of the 85
pins. No marker lay at any of them. The windows' other markers are of M4.S.5,
M5.S.5, M8.S.8 and M9.S.8 on the wires and straps inside the die, and the
straight edges' windows hold M4.S.3 markers at their own pins::

    notch drc: window 0, vertical inner edge, 5.0 x 17.1 um at (580.928, 123.440), 6 M4 and M5 shapes on the edge
    notch drc:   markers at those shapes: 0 (none)
    notch drc:   markers elsewhere in the window: 58 (M4.S.5 20, M5.S.5 30, M8.S.8 7, M9.S.8 1)
    ...
    notch drc: rules with markers at the notch's pins: none
    notch drc: PASS

No rule of the deck is therefore broken at the notch's pins, and the pin script
stays as it is. With ``--inject`` the script adds a 10 x 10 nm M5 square 20 nm
from the first pin of the south-facing edge (``make notch-drc-selftest``). On
the closing layout, markers of M5.S.1, M5.S.5, M5.W.1 and M5.W.5 then lay at
that pin, none of these rules had a marker in the straight edges' windows, and
the check failed (exit 1), as it must.

The deck of the sign-off run runs on 250 windows drawn from the top's 1,248,
which need not cover the notch. This check is the one that covers it. The
router's markers stay in its report, and the sign-off's routing check counts no
violation (``router_violations`` 0).

Noticed beside this
-------------------

The same router report holds 341 wide-metal spacing markers on the M8 and M9
power straps, VDD against VSS. The straps are 2.0 um wide with 0.7 um between
them, where the technology LEF's spacing table asks 1.0 um for wires wider than
1 um over a parallel run of 1.8 um. The deck reports them as M8.S.8 and M9.S.8,
which are among the rules that stock blocks also break. The specification
accepts no class of error beyond a stock block's, and these are therefore not
judged. Straps 1.7 um wide would meet the LEF's rule and would raise the static
drop, which stands at 1.96% of the top's 2.0% on VSS. They are left as they are
and listed among the weaknesses.
