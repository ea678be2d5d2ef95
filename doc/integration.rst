Integration notes
=================

Witherod-BMRX is one flat hard block, placed once per PON port of the OLT
chip. This note lists what the chip around it must do. The ports and packets
are in the interface specification.

ADC deserializer
----------------

The block aligns its three lanes by the first word after a rise of valid, so
the deserializer must:

- raise valid on all three lanes for the same 9-sample word,
- after any relock, and after any reset of a lane or of the core, drop valid
  on all three lanes, hold it low for at least 24 lane cycles after the last
  of the four resets has ended, and raise it on all three for the same word
  (the deserializer cannot see the block's resets, so the chip's reset
  controller must keep this rule),
- keep valid high while samples flow, since a lane that runs dry cuts the
  burst in progress.

Each lane clock must run at the core frequency. Its phase against
``core_clk`` and the other lanes is free.

MAC
---

- Mark the first word of every packet with ``cfg_first`` and its last with
  ``cfg_last``. After a core reset the parser waits for ``cfg_first``, so you
  need not know whether ``cfg_ready`` fell for a reset or for a busy SRAM.
- A core reset clears the parameters, the burst map, the word time and every
  ONU's valid bit, and nothing at the configuration port shows it. Reset the
  MAC's view of the block's configuration from the same reset controller that
  drives ``rst_core_n``, and send the configuration again after it.
- After a reset or a cut burst, send ``SET_TIME`` while valid is low, so that
  the first aligned word gets the time that you expect. The word time holds
  while the block is unaligned. The framer sees a cut burst as a cycle with
  ``dec_burst_end`` high and ``dec_valid`` low.
- Send burst-map entries at least 16 words ahead of their start, in order of
  start time, with no more than 16 waiting.
- Change parameters only while no burst is live and none starts within 16
  words.

Framer
------

The decision stream has no back-pressure. A cycle with ``dec_burst_end`` high
and ``dec_valid`` low ends a burst that was cut. A core reset cuts a burst
with no such cycle, so treat a new ``dec_burst_start`` as the end of any open
burst.

Clocks and resets
-----------------

``core_clk`` comes from the OLT PLL into the pin at the southwest corner of
the block, and the chip's balanced tree must reach it with the same mean
arrival as the MAC and the framer, because the port budgets count from that
arrival. Every reset is asynchronous and active low, and must be held for at
least 8 running cycles of each clock that it clears. After a relock of a lane
clock, or while the PLL locks at power-up, hold the resets until the clocks
have run for that long.

Power
-----

The block's supply pins are straps on M9. The static IR drop budget of 3% of
the supply is the block's own, counted from those pins. The chip's grid above
them must hold its own share.
