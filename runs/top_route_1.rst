Both levels to a routed layout
==============================

Run: ``make finish LEVEL=pair`` and ``make finish LEVEL=top`` at TAPS = 10,
with the pair's views from the routed pair.

Pair: detailed routing finished with no violation. On the extracted
parasitics at SS the worst setup slack is +7.9 ps and hold +29.4 ps. The whole
flow, synthesis to the finished layout, takes about two minutes on eight
threads.

The top took five tries; each failure and its cause:

1. Global routing stopped with DRT-0073: no access point on any of the PLL's
   67 pins. The pins sat on multiples of 48 nm, while the flow's M5 tracks
   start 12 nm in. The PLL view check now reads the flow's tracks; it failed
   on all 67 pins of the old view and passes on the new one.
2. The same error once the pins were on their tracks. The view cut its M5
   obstruction back by one spacing round each pin, so each pin's end faced the
   obstruction closer than the end-of-line rule allows. The view now obstructs
   the whole footprint on M5, pins included, as the flow's own abstracts do.
3. Global routing overflowed after the repair that follows it had inserted
   30,360 buffers in 28,322 of 36,888 nets. The pair's views then came from
   the placed pair, with ideal clocks and a 2.3 pF clock pin, so the top's tree
   put about 1.4 ns of latency on every pair. The views now come from the
   routed pair (2.3 fF clock pin).
4. With those views the repair after global routing still buffered 45,047
   nets (51,961 buffers) and overflowed. Setup at the tree was met on every
   register path; the misses were the DAC outputs (-427 ps) and the phase code.
   The top skips that repair and keeps the repairs of placement and of the
   tree, and its SDC is now read again after the tree, as the pair's is.
5. The top routed: 2 router violations (M8 maximum width, on the VDD and VSS
   joins across the PLL, 2.4 um high where the straps on the two sides are
   offset) and a worst setup slack of -87.7 ps at SS on the extracted
   parasitics, hold +4.3 ps.

The remaining setup misses::

   u_pll/phase_code[33] (txffe_pll)      688.70  776.43  -87.73 (VIOLATED)
   u_bus_master.bus_rdata[0]/D          1183.63 1268.05  -84.42 (VIOLATED)

The phase-code registers are meant to sit on an early branch of the tree beside
the PLL, and the top's registers are meant to be balanced to the pairs'
register arrival; neither is built yet, so both stay open. The M8 joins now
take only the height that both straps share.
