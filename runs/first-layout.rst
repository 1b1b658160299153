First synthesis and placement
=============================

The first full-size synthesis at LANES = 8, with clock gates inferred below
the root gates and registers kept, gave these figures::

    cells 68378
    registers 16247
    clock_gates 2125
    macro fakeram7_64x28 4
    macro fakeram_256x64 8
    slvt_share 0.148

Lane count
----------

The placed design held 75,380 standard cells without taps. One lane is about
8,150 synthesized cells, so nine lanes would place about 84,600. The clock
tree and the hold buffers add several thousand more at every lane count (the
routed design holds 81,730), so eight lanes come nearest the 80,000 of the
plan, and LANES stays at 8.

Placement
---------

The outline came out at 194.4 x 129.6 um for 62.9% starting utilization. The
point banks sit in two mirrored rows flush with the north and south edges,
which leaves a central channel 41.4 um high, and the macro block is 86.2 um
wide. Timing-driven placement and repair at SS, with scan flops, clock gates,
5% OCV and 22 ps uncertainty, on ideal clocks::

    worst slack max 52.77
    tns max 0.00
    retry_loop worst slack 69.88
    descent_loop worst slack 68.29

The retry loop's worst path runs from lane 0's point request flop through the
arbiter to lane 3's request flop (623 ps of arrival against 693 ps required).
No RTL change was needed for the placed slack to stay within 5% of the
period.

Congestion at the channel opening
---------------------------------

A global route of the placed design measured the tracks used at the channel's
west opening::

    x        layer      nets   tracks      use
    91.48    M2          596     1206      49%
    91.48    M4          675      905      75%
    91.48    M6          399      678      59%

M4 carries most of the crossbar and request wires, at three quarters of its
tracks. The global route still left 68 tracks of overflow on 68 gcell edges,
none of them at the opening. The worst edges lay inside the channel near the
arbiter (x 114 to 120 um), where the lanes' request and grant wires turn east.
