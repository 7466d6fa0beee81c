Hold in the shift mode
======================

The first routed layout was repaired in the functional mode alone. Its timing
reports, one session per mode and corner on the extracted wires, met in the
functional mode and missed hold in the shift mode:

.. code-block:: text

   final func:  SS setup WNS -3.9 ps, hold WNS 38.5 ps
   final func:  FF setup WNS 156.9 ps, hold WNS 8.3 ps
   final shift: SS setup WNS 641.1 ps, hold WNS -56.0 ps, TNS -4778.2 ps
   final shift: FF setup WNS 668.0 ps, hold WNS -58.8 ps, TNS -7194.4 ps

The failing paths run from the fabric side of the configuration snapshot to
the core side:

.. code-block:: text

   Startpoint: u_control.u_config_sender.snapshot[95]$_DFFE_PP_ (clk_fabric)
   Endpoint:   u_control.u_config_receiver.applied[95]$_SDFFE_PP0P_ (clk_core)
     79.68   u_control.u_config_sender.snapshot[95]$_DFFE_PP_/CLK
    171.74   u_control.u_config_receiver.applied[95]$_SDFFE_PP0P_/CLK
    -58.84   slack (VIOLATED)

In the shift mode both clock ports follow one tester clock, so the two clocks
are timed together, and the functional SDC's exceptions between them do not
apply. The scan flip-flop's data pin keeps an unconditional hold check beside
the ones that depend on ``SE``, so the check stands with ``scan_en`` at 1. The
fabric tree is about 100 ps shorter than the core tree, which is the whole
miss.

Every repair from the clock tree on now times both modes at SS and FF as four
scenes (``func_SS``, ``func_FF``, ``shift_SS``, ``shift_FF``), so hold repair
pads these paths too. Their functional bound is the 690 ps crossing limit,
which leaves room for the padding.

===============================  ==============  =============
Run                              Shift hold SS   Shift hold FF
===============================  ==============  =============
route-func-only                  -56.0 ps        -58.8 ps
route-both-modes                 +39.3 ps        +7.1 ps
===============================  ==============  =============

The same change removed ``unset_case_analysis`` on ``scan_en`` from the flow,
because the shift mode now times the chain links itself. Not tried:
balancing the fabric tree against the core tree, which would save the hold
buffers on these crossings.
