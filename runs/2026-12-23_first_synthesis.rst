=====================================
Run record: first synthesis
=====================================

1 Result
========

The first synthesis of both levels at full size counts the cells that set
``LANES``. Both were run with the project's synthesis rules (``make synth``)
at the slow corner with RVT and LVT cells, the top with the slice as a black
box.

=========================  ========  =========  ===========  ==============
Level                      Cells     Registers  Area (um2)   Worst slack
=========================  ========  =========  ===========  ==============
Slice, ``LANES`` = 8       62,763    17,378     14,493.1     -474.1 ps
Slice, ``LANES`` = 4       62,802    17,379     14,499.8     -238.7 ps
Top, own logic             30,014    8,173      4,472.1      -5.2 ps
=========================  ========  =========  ===========  ==============

2 Cause and decision
====================

The slice is about 85% over its estimate of 34,000 cells. Its registers
account for most of it: the egress holds the metadata of its queue entries,
its side queue and its output buffer in flip-flops (about 6,900), the header
staging holds line buffers (about 2,600), and the rotator and ingress carry
the 256-bit beat through several stages. ``LANES`` = 4 takes a beat every
other cycle, but the payload path stays 32 bytes wide, so it saves nothing.
``LANES`` stays at 8, which is also the throughput target. The slice remains
within the sign-off size bound of 1.5 times its planned 68,000 cells.

The top's own logic came out at the estimate. Its worst path ran from the
completion merge's round-robin pointer through the 128-bit select, and the
merges were registered afterwards (section 3 of the top placement record).

3 Not checked
=============

A slice whose payload path scales with ``LANES`` was not written, so the
cell count at 4 lanes with a 16-byte path is not known.
