ob-sizes-2: every bench run at ordering-buffer sizes 4 to 7, with release 1.2.1's bench
=========================================================================================

Run ob-sizes made four of the bench's runs at 4 to 6 entries with release 1.2's bench. Release
1.2.1 added directed cases, and its ``make sim-ob`` makes all twelve runs. This run made them on
commit ``0a31cce`` (the RTL of release 1.2, the bench of release 1.2.1) in the four-state
simulator::

    make sim-ob BUILD=build/verif/ob-2 SIM_OB_SIZES="4 5 6 7"

All 48 runs took 2 minutes. Size 7 is the one that the layout is built at.

Results
-------

====================================  =========  =========  =========  =========
Run and figure                        4          5          6          7
====================================  =========  =========  =========  =========
``workload``                          pass       pass       pass       pass
  ``tile_cycles``                     150.8      151.2      149.8      150.9
``paced``                             pass       pass       pass       pass
  ``tile_cycles``                     170.6      170.2      170.7      170.7
``idle``                              pass       pass       pass       pass
``quarter``                           pass       pass       pass       pass
``latency``                           pass       pass       pass       pass
  ``latency_cycles``                  13         13         13         13
``two_slice``                         pass       pass       pass       pass
``errors``                            pass       pass       pass       pass
``stall``                             pass       pass       pass       pass
  most roots passing a slot-0 root    7          7          8          7
  most roots passing a slot-7 root    8          8          8          8
``reset``                             pass       pass       pass       pass
``bcast``                             pass       pass       pass       pass
``directed``                          **fail**   **fail**   **fail**   pass
  failures                            6, stop    4          4          0
``fp_edge``                           pass       pass       pass       pass
====================================  =========  =========  =========  =========

The ``stall`` figures are the most roots that left between the last partial of a slot-0
two-slice entry, or of a slot-7 four-slice entry, and its own root, against the bench's bound of
11.

The failures of ``directed``
----------------------------

At 4 entries ``directed`` stops after six failures in the case that run ob-sizes describes (a
last partial decided from the buffer head, chained through a reserved entry): each root took 19
cycles instead of 14::

    error: root of slot 3 beat 17 took 19 cycles from the buffer head, partner 1 cycles ahead
    error: root of slot 0 beat 0 took 19 cycles from the buffer head, partner 3 cycles ahead

The run stops there, so the later cases of ``directed`` were not run at 4 entries.

At 5 and 6 entries the whole run is made and fails four times, in the case added in release
1.2.1 in which the last partial is the second-oldest beat in the buffer and chains through a
reserved entry (``chain_ob_from_second``; the bench's README, section Runs, ``directed``)::

    error: root of slot 1 beat 14 took 19 cycles, chained from the second buffered beat
    error: root of slot 1 beat 5 took 19 cycles, chained from the second buffered beat
    error: root of slot 2 beat 2 took 19 cycles, chained from the second buffered beat
    error: root of slot 1 beat 25 took 19 cycles, chained from the second buffered beat

These are the case's four instances (both pairs, both bank parities). The case holds three
blocker write-backs, the other pair's last partial and a first partial in the buffer, and the
other pair's last partial is decided as an add that wants a reservation in the cycle in which a
skid beat moves into the buffer. The specification reserves an entry only while two are free, not
counting one taken by the skid beat (section The decision). A monitor of the controller's
reservation signals and a copy of the bench that prints each instance's first and last cycle,
both kept in the build folder only and not committed, printed the fourth reservation that each
instance wants (the first three were taken at every size)::

    5 entries, cycle 9016: wants reserve, free_two 0 free_three 0 skid_moves 1 take 0
    6 entries, cycle 9025: wants reserve, free_two 1 free_three 0 skid_moves 1 take 0
    7 entries, cycle 9002: wants reserve, free_two 1 free_three 1 skid_moves 1 take 1

and the same in the other three instances at each size. With no entry reserved the last partial
cannot chain, its pair sum is written back, and the root leaves through the root-ready search
after 19 cycles, which the specification allows for a contended root. So these are the rule as
written and not a fault of the RTL, as at 4 entries in run ob-sizes; the case's timing holds at 7
entries only. The failing case stays in the bench as it is, since the bench does not take the size
into account.

Not run
-------

The lockstep check, the Verilator runs and any netlist run were not made at 4 to 6 entries, since
no netlist exists at these sizes. The cases of ``directed`` after the failing one were not run at 4
entries.
