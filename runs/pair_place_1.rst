Pair, first placement
=====================

Run: ``make place LEVEL=pair`` at TAPS = 8, SS with OCV derates and 22 ps of
setup uncertainty from the SDC, ideal clocks.

Result: 49,164 cells placed (2,905 of them buffers and ties), 10,050 scan flops,
63% utilization, SLVT 12.5%. WNS -177.7 ps, TNS -241.8 ns, worst hold +40.8 ps.

Every path worse than -64 ps started at the pair's ``rst_n`` port::

   g_pin[0].u_pin.g_lane[3].u_lane.partial[0][0][4]/D   690.71  868.36  -177.66 (VIOLATED)

The RTL used the port straight as the synchronous reset of about 10,000 flops,
behind a 370 ps input delay. With ``rst_n`` given 100 ps in a scratch copy of
the SDC, the same flow placed at -35.1 ps, the worst path then being
``lms_valid`` into the tap set.

Smaller misses: ``stg_req`` unregistered into the averager (-15 to -68 ps), the
lane sum's 16-bit carry chain (-35 to -59 ps), the averager's sample count
(-63 ps), a table entry (-31 ps).

Fixes that followed:

- RTL: ``rst_n`` registered inside the pair, in several copies, and ``stg_req``
  taken off every path but the memory enable.
- Flow: the DAC outputs are left untimed in synthesis only, because aiming the
  whole clock at that port path made the adders into ripple chains; the DAC
  flops are held in a band of 12 rows along the south edge (DAC outputs went
  from -6 to +63 ps). The LMS command pins were moved next to the clock pin
  (``lms_*`` into the tap set from -57 to -35 ps).

Not run: clock tree, routing; scan chains were not stitched.
