=========================================================
top-route-7: the bounds in the ECO, with the wire margins
=========================================================

Two changes followed run top-route-6. The pixel inputs, which run about 20 um
from their buffers in the north band, get no antenna diode, so no diode is
legalized far from its pin. The ECO reads the bounds again with the functional
constraints, so that it holds them on extracted wires.

In this run the ECO read the same bounds as the repairs before it, with their
0.1 ns on the scan routes:

::

    before  func_slow setup -0.089 ns, TNS -0.313, 5 ends; fanout 2
    round 1 func_slow setup -0.045 ns, 3 ends
    round 2 func_slow setup -0.044 ns, 3 ends
    round 3 no better than round 2, which is kept
    banjo_oac: 3 violations left, round 2 of 3 kept (2.3 min)

The three ends were lane 3's scan inputs. The ECO stage fails when violations
are left, so the build stopped there and nothing after the ECO was run. The
margin exists for estimated wires, and the ECO times extracted ones, so the
ECO's copy of the bounds leaves it out (run top-route-8).
