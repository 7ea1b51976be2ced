route-2: skid gate enable, then the first full sign-off run
============================================================

Run 2a (commit ``ea6d78e``, OB_ENTRIES 7, one clock gate per skid entry enabled by
``xbar_in_valid``) stopped before detailed routing, because global route left 65 endpoints
failing. The worst was the new port-driven gate enable::

    Startpoint: xbar_in_valid (input port clocked by clk)
    Endpoint: u_ingress.entries[0].gate.gate
     518.95  518.95   clock network delay (propagated)
     470.00  988.95 ^ input external delay
      23.26 1033.34 ^ remap9919/Y (AND2x4_ASAP7_75t_SL)
     201.17 1144.17   clock network delay (propagated)   [gate clock]
    -110.98 1005.19   library setup time                 [ICGx8DC]
             -28.29   slack (VIOLATED)

A gate driving 267 flops is clocked about 318 ps ahead of the register mean that the port budget
counts from, and the upsized gate cell adds 111 ps of setup. The skid entry was split into five
gates of at most 64 flops each (commit ``27f6494``), which brings each gate's clock close to its
flops. The enable then had 157 to 200 ps of slack at placement and met timing through routing.

Run 2 (commit ``27f6494`` with the flow at ``13226ac``) routed with no violation and went through a
full sign-off run. 27 checks passed and two failed:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 18 ports meet logic with no buffer or pad between: epi_out_ready,
            scan_out[0], scan_out[10], scan_out[11], scan_out[12] and 13 more
    SIGNOFF FAIL psb (not signed off): 27 passed; failed: electrical, record

========================  ===========
Figure                    Run 2
========================  ===========
setup slack, SS           +37.7 ps
hold slack, FF            +5.7 ps
clock latency, SS         355 ps
clock skew                43.6 ps
port skew                 15.1 ps
clock slew, TT            49.3 ps
IR drop (pin feed)        2.10%
mutants, all / control    90% / 80%
logic cells               45,915
utilisation               60.9%
========================  ===========

Fixes that followed: the placement stage buffers every port that meets logic (commit
``82e6cd2``), ``scan_out`` is held low by an AND with ``scan_en`` (commit ``8e2bd1c``, found by the
project's four-state reset check on this netlist), and the IR check is fed at every M9 and M8
stripe crossing. The record check failed only because no figures had been recorded yet.
