early-1: early sign-off on the placed DEF
=========================================

Sign-off's early run reads the placed DEF with ideal clocks and no
parasitics, and checks the constraints of the three modes at every corner,
the exceptions and the tap rule. It takes about four minutes.

The first run failed ``constrained``: the 16 scan inputs and 16 scan outputs
had no port delay in ``func`` and ``ring``. The SDC then gave them a zero
outside budget against their chain's clock in both modes, since the chain
heads and tails are still timed there. The second run passed
``constrained`` and failed ``sdc`` on the same ports::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more:
      no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)

The limits give the scan ports a budget in ``shift`` only, so no delay in
the other modes can pass. The four items (inputs and outputs, ``func`` and
``ring``) are listed as pending, for the early and the whole run, with the
limits as their cause.

=============  ==============  ==============  ==============
Check          first run       second run      third run
=============  ==============  ==============  ==============
lock           pass            pass            pass
placement      pass            pass            pass
exceptions     pass            pass            pass
constrained    fail (4 items)  pass            pass
sdc            pass            fail (4 items)  open (4 items)
=============  ==============  ==============  ==============

The verdict of the third run is ``SIGNOFF PARTIAL`` (exit 0), the best that
an early run gives. It judged 137,020 timed endpoints and 11 exceptions.
