Trial placement within 7.0 mm2
==============================

The same netlists were placed with the outline solved for the chip's 7.0 mm2
(the outline script at 84% per level, giving a 5,292 x 1,323 um die, partitions
of 2,606.88 x 517.86 um and a 249.5 um spine). The partition placed at 88%
utilization. At the top, the cells of the spine needed 96% of its free area
(GPL-1004 minimum feasible density 0.9614), global placement ended with an
overflow of 0.10, and detailed placement was stopped at 97.9%. A layout this full
cannot be routed, so the working outline stays at the 62% start target and the
die area stays an open item against the 7.0 mm2 limit.

Fitting 7.0 mm2 at a routable utilization (about 75% flat) needs about 2.5 mm2 of
logic against the 3.0 mm2 measured, that is a further 0.5 mm2 out of the
counters, buffers and meters, or a larger allotment from the chip.
