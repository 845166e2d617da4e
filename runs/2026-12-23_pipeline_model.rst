=====================================
Run record: context pipeline model
=====================================

1 Result
========

The Murphi model of the context pipeline, written from the first text of the
Design Specification section 2.3, found three counterexamples in under a
second each. The text had the macros written from W2 and the bypass compared
in U. The RTL, written at the same time, writes the macros from W1 and
chooses the bypass in D, and excludes the flow of a segment in progress from
the sweep.

==============================  ===========================  ==============
Case                            Counterexample               Fix
==============================  ===========================  ==============
Bypass window                   One-beat segment of flow 0,  Text follows
                                two idle cycles, next        the RTL: write
                                segment of flow 0 reads      from W1,
                                the stale word               compare in D
Sweep in the same window        Sweep read of flow 0         Same
                                latched before the write
                                lands
Paused segment                  FLOW_INIT applied while a    Sweep and init
                                segment of the flow waits    skip the open
                                between beats, then          segment
                                overwritten by its
                                write-back
==============================  ===========================  ==============

The page-protocol model found no error at two sizes (331,063 and 329,163
states, 14 s and 11 s). With the fixes the pipeline model passes (1,392,160
states, 66 s).

2 Decision
==========

The specification now states the pipeline as built, and a carry pops the
next page only when more payload of the segment follows, so that no empty
page is opened at an exact 4,096-byte fill. Each counterexample is a case in
``tests/cases/`` and a check in the slice bench's ``errors``, ``idle`` and
``init`` runs, which found one further fault in the RTL: a sweep and an init
of one flow, one stage apart, closed the same page twice. It was fixed in the
RTL, and the case passes.
