Global routing reserve
======================

At the platform's reserve of a quarter of the tracks on every layer, the
global route of the clocked design ended with 79 gcell edges over the
reserved capacity, though every edge still had free tracks::

    M2              515156        131336           25.49%             2 /  0 / 15
    M4              549741        226491           41.20%             2 /  0 / 41
    M6              421275        196173           46.57%             1 /  0 / 23
    Total          3317059       1049996           31.65%             5 /  0 / 79

All of them were horizontal, and most lay in the band between the top of the
macro cluster (y = 118 um) and the port units, and along the east edge of
way 3. Every wire from the west pins to the tracker and the north ports
crosses the cluster, where the macros block M1 to M4, so over the macros M6 is
the only horizontal layer.

M6 now keeps a tenth of its tracks in reserve, since no pin needs access to
it over the macros. The same route then left one edge, on M4 above way 1.
Neither a smaller reserve on M4 nor a fifth on every layer removed the last
one, which moved along the same column (x = 69.5 um) from run to run, so the
setting stopped there and the last edge is recorded, not chased.

==========================  ==============  =============
Setting                     Edges over      Edges short
                            the reserve     of tracks
==========================  ==============  =============
0.25 on M2 to M7            79              0
0.25, M6 at 0.1             1               0
0.25, M4 0.15, M6 0.1       1               0
0.2, M6 at 0.1              3               0
==========================  ==============  =============

A reroute of the repaired nets alone left 18 edges over the reserve, so the
design is routed again in full after each repair. Detailed routing then
finished with no violation in 15 to 17 s.

Global routing itself stops where an edge is short of tracks, and no stage
allows it congestion. Routed on M2 to M4 alone, the same design stopped so::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
