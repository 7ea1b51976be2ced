cross-release: release 1.3's RTL against release 1.2's at the ports
=====================================================================

Release 1.3 changes ``psb_ctrl`` alone. The controller's payload registers hold unless their group
can take a value that is read later (``load_first``, ``load_landed``, ``load_records`` and
``load_bank``), so that the activity gate never shuts on a register that would change. No output
may change with it. This run shows that for the twelve bench runs, with release 1.2's RTL and the
current RTL side by side in one simulation on the same inputs.

Run
---

``make cross-release`` ran on commit ``b35d54c``, whose RTL is that of ``3ab18b8``, with
``tb/psb_cross_release.sv`` as committed with this record. The target takes release 1.2's RTL
from commit ``4217261`` (release 1.2.1 has the same RTL) into ``build/psb/cross-release/r12``,
renames every module there with the prefix ``r12_`` and fails if any old module name is left. The
macro model is not renamed, so both releases share it, and the second top gives release 1.2's
eight models the pin monitor's indices 8 to 15. The twelve runs took 28 seconds one after the
other, four threads each, beside the faulty copy's twelve runs below::

    make cross-release

Every output port is compared with ``!==`` at every falling edge from the first reset edge on, so
an unknown bit must be unknown in both releases. Both releases drive unknown bits on the same
ports in the same cycles: ``bcast_out_data`` until the first broadcast beat, because the bus
stages have no reset, and ``epi_out_tag`` and ``epi_out_data`` until the first root leaves. A
difference in a bit that is unknown in both cannot be seen. The bench holds ``scan_en`` low, and
``scan_out`` is tied to 0 in the RTL of both releases, so the scan path is not compared.

=============  ===============  ==================  ====================  ==============
Bench run      Cycles compared  Cycles with an      Cycles with payload   Result
                                output difference   registers differing
=============  ===============  ==================  ====================  ==============
``workload``   4,416            0                   51                    pass
``paced``      4,495            0                   1,738                 pass
``idle``       3,028            0                   0                     pass
``quarter``    3,455            0                   3,435                 pass
``latency``    4,671            0                   4,408                 pass
``two_slice``  2,837            0                   248                   pass
``errors``     32,171           0                   5,085                 pass
``stall``      10,455           0                   3,132                 pass
``reset``      7,022            0                   1,365                 pass
``bcast``      1,756            0                   201                   pass
``directed``   40,903           0                   23,598                pass
``fp_edge``    2,511            0                   141                   pass
=============  ===============  ==================  ====================  ==============

The bench passes in every run, no assertion fails, and the last line is ``CROSS-RELEASE PASS``
in each (``cross-release: all runs passed``). The fourth column counts cycles in which
``landed_entry``, ``landed_present``, ``record_entry``, the bank addresses or ``arrive_tag``
differ between the two controllers. It shows that the runs reach the changed registers while the
ports agree. In ``idle`` the gate stays shut after the reset, so neither release loads them.

Check on a faulty copy
----------------------

``make cross-release-fault`` copies ``rtl/`` into ``build/psb/cross-release-fault``, inverts bit
0 of ``err_code`` there while ``err_valid`` is low, and runs the same check on the copy. The bench
reads ``err_code`` only with ``err_valid``, so it passes in all twelve runs, and the check fails
in all twelve, from the first compared cycle::

    cross-release error: outputs: err_code differs in cycle 1: 1 (current) / 0 (release 1.2)
    CROSS-RELEASE FAIL: workload: err_code differs first in cycle 1: 1 (current) / 0 (release 1.2)
    cross-release: failed: workload paced idle quarter latency two_slice errors stall reset bcast directed fp_edge

Not run
-------

Only the twelve bench runs' inputs were compared, at the default of 7 ordering-buffer entries and
in the four-state simulator alone. The Verilator bench, the netlists, scan shift and an
equivalence run between the two releases' RTL were not run here.
