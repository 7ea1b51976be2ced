ob-sizes: bench runs at ordering-buffer sizes 4 to 6
====================================================

The specification accepts ``OB_ENTRIES`` of 4 to 7 and builds the block at 7, the only size that
the sign-off command's bench check can run. This run made the bench's ``stall``, ``errors``,
``directed`` and ``workload`` runs on the frozen RTL at 4, 5 and 6 entries in the four-state
simulator, with the bench of commit ``bc14d74`` and the make target of commit ``1901b45``::

    make sim-ob BUILD=build/verif/ob

The target sets the size through a second top with a ``defparam`` on ``psb_tb.dut``, and each log
starts with the value that the design took (``OB_ENTRIES 4``). All twelve runs took 22 s. The same
target with ``SIM_OB_SIZES=7`` gave the last column. At the default size the sign-off command's
bench check (``--only bench,coverage,mutants``) passed all twelve runs on the same bench, with
``tile_cycles`` 150.9 and ``latency_cycles`` 13.

Results
-------

==========================================  =========  =========  =========  =========
Run and figure                              4          5          6          7
==========================================  =========  =========  =========  =========
``stall``                                   pass       pass       pass       pass
  most roots passing a slot-0 root          7          7          8          7
  most roots passing a slot-7 root          8          8          8          8
  cycles                                    10,634     10,539     11,692     10,456
``errors``                                  pass       pass       pass       pass
  cycles                                    32,174     32,146     32,157     32,172
``directed``                                **fail**   pass       pass       pass
  roots checked in the search order         76         76         76         76
  cycles                                    stopped    9,908      10,275     10,268
``workload``                                pass       pass       pass       pass
  ``tile_cycles``                           150.8      151.2      149.8      150.9
==========================================  =========  =========  =========  =========

The waiting-root figures are the most roots that left between the last partial of a slot-0
two-slice entry, or of a slot-7 four-slice entry, and its own root, against the bench's bound of 11.
Throughput hardly moves with the size, as the controller trial in the specification found.

The failure at 4 entries
------------------------

At 4 entries ``directed`` stops after six failures, all in the case where both last partials of an
entry are decided from the head of the ordering buffer with the partner pair's add 1 to 6 cycles
ahead::

    error: root of slot 2 beat 9 took 19 cycles from the buffer head, partner 1 cycles ahead
    error: root of slot 2 beat 10 took 19 cycles from the buffer head, partner 1 cycles ahead
    error: root of slot 2 beat 14 took 19 cycles from the buffer head, partner 2 cycles ahead
    test directed: 6 failures, stopped in cycle 7484

The case expects the root after 14 cycles, through a chain to the partner sum held in a reserved
buffer entry (CHAIN_OB). A copy of the bench with the failure limit raised, kept in the build folder
only, ran the whole of ``directed`` at 4 entries: all twelve instances of this case (ages 1 to 6,
both pairs) took 19 cycles and nothing else failed. A probe of the reservation, also only in the
build folder, printed for slot 2 beat 9::

    7290: add wants reserve, free_count 2 skid_moves 1 take 0

When the partner pair's add is decided, one entry holds the reservation of the blocking entry's
pair add and one the deciding beat, so two are free, and the other pair's last partial moves into
the buffer in the same cycle. The specification reserves an entry only while two are free, not
counting one taken by the skid beat (section The decision), so no entry is reserved. The last
partial then cannot chain, its pair sum is written back, and the root leaves through the
root-ready search after 19 cycles. The specification counts such a root as contended, so this is
the rule as written and not a fault of the RTL. The case's timing holds from 5 entries on. The
failing case stays in the bench as it is, since the bench cannot see the size.

Not run
-------

At 4 to 6 entries the runs ``paced``, ``idle``, ``quarter``, ``latency``, ``two_slice``,
``reset``, ``bcast`` and ``fp_edge`` were not made, nor any run in Verilator or on a netlist, since
no netlist exists at these sizes. The rest of ``directed``
at 4 entries was seen to pass only in the build-folder copy described above.
