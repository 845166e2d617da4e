=====================================================
Run record: header-only rate against response latency
=====================================================

1 Result
========

The slice's rate on header-only segments depends on how soon the host
answers its writes. With answers after at most 4 cycles the 54- and 66-byte
load runs at one beat a cycle from its first beat to its last. With the
slice testbench's random latencies it runs at 917 to 943 beats per 1,000
cycles, as the eleventh pass measured over the same window. The Design
Specification, section 2.4, and the README now give both figures and the
cause.

2 Cause
=======

A page close takes one of the completion release's four places and keeps it
until the writes ahead of it are answered. The eight flows' header pages
close together every 16 segments of each, so eight closes reach the egress
within a few cycles. With slow answers the release fills, the closes wait at
the head of the side queue, and the ingress stops taking beats once the side
queue's credits run out. A monitor on the stalled cycles of seed 1 (random
latencies) found 166 of them, all with the skid buffer full. In 121 the
side queue's credit flag (``side_ok``) held the beat behind the buffer, and
each of the other 45 ends a run of such cycles while the ready flag catches
up. The runs come in bursts at cycles 524 to 552, 848 to 899, 1195 to 1246
and so on, one a round of closes (320 beats).

No beat is taken in the first 132 cycles after the core reset's release,
while the slice sets every flow to unsynced (Interface Specification,
section 7.1). Counted from the release, the same runs give 865 to 888 beats
per 1,000 cycles with random latencies and 939 with answers after 1 cycle.

3 Runs
======

The test below was added to a copy of the slice testbench outside the tree
and built from the RTL of release 1.2 with the bench's own file list. Every
run ended with BENCH PASS. It sends 800 header-only segments, 54 and 66
bytes in turn, on flows 0 to 7 in turn (2,000 beats), at 8 lanes, with
``wr_ready``, ``cpl_ready`` and the page link always ready. A fixed latency
sets both masters' answers to that many cycles.

.. code-block:: systemverilog

   task automatic run_hdr_rate();
     bit [63:0] beats0;
     start();
     beats0 = beats_taken;
     begin
       int l0, l1;
       if ($value$plusargs("lat0=%d", l0)) begin latency_min[0] = l0; latency_max[0] = l0; end
       if ($value$plusargs("lat1=%d", l1)) begin latency_min[1] = l1; latency_max[1] = l1; end
     end
     for (int i = 0; i < 800; i++) begin
       send(i % 8, (i % 2) ? 66 : 54, 0);
     end
     wait_sent();
     $display("RATE per_kcycle_first_last %0.2f",
              real'(beats_taken - beats0) * 1000.0 / real'(last_beat_cycle - first_beat_cycle + 1));
   endtask

The table gives the rate, counted from the first beat taken to the last,
both included.

====================================  =======  ==================================
Write response latency                Seeds    Beats per 1,000 cycles
====================================  =======  ==================================
1 cycle, both masters                 1 to 4   1,000.0
2 cycles                              1        1,000.0
4 cycles                              1 to 16  1,000.0
6 cycles                              1        995.5
8 cycles                              1        988.1
12 cycles                             1        979.4
16 cycles                             1 to 16  968.5
24 cycles                             1        949.2
32 cycles                             1 to 16  931.1
40 cycles                             1        910.8
Random, 4 to 20 and 10 to 40 cycles   1 to 16  917.4 to 943.0 (seed 1: 923.4)
====================================  =======  ==================================

A fixed latency gave the same rate on every seed that ran it.

4 Not checked
=============

- The test is not part of the committed benches, so CI does not repeat the
  figures.
- The rate was not measured at the top, where group merge and the host
  masters add their own latency to the slices' answers.
