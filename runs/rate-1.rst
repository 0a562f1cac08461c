rate-1: bi-predicted rate of the workload run
=============================================

The workload run (``+case=workload +stall=0 +figures``) gave 273 bi-predicted
samples per 1,000 cycles against the goal of 529. It was rerun with counters
bound into the block scheduler, the temporal path, the reference cache, the
combiner and the fabric pins, in a copy of the bench outside the repository.
The measured window was split at the cycle in which the scheduler takes the
section's first block. Before it, the earlier blocks of the case drain. After
it, only the section's own 96 blocks run.

Causes
------

With 16 lines in the reference queue, the oldest reference waited for its
fill in most cycles, and the walker stood with a full queue in 64% of the
window. The tag SRAM was busy in only 50% of the section's own cycles. A fill's
first beat came 37 cycles after its request on average (16 to 48 in the
fabric model), and the miss table, its request queue and the port added about
8 cycles. With 64 lines the tag SRAM was busy in 99% of those cycles, so the
section's own blocks became bound by tag cycles, one per lookup and one per
miss.

The section then missed in 59% of its lookups, although only 50% were first
uses of their line. The victim search started from one round-robin position
shared by all sets, so it often evicted the line filled for the block before,
which the next block of the same list reads again about 100 lookups later.

The scheduler kept a command waiting for the walker throughout. The walker
waited for one only once, for two cycles, and then in the last 130 cycles of
the window, after the section's last pass. The combiner never held back the
temporal path during the section's own blocks. The walker's stops on a full
queue (9% of the window at 64 lines) and the combiner's backpressure (4%)
fall in the 3,600 cycles before them, where the temporal path waits behind
inter-layer passes in the combiner's order, and the inter-layer base fetch
takes 1,578 of the 2,519 read beats.

Fixes
-----

* Each set keeps its round-robin position in spare bits of way 0's tag, which
  every miss writes anyway. The section misses in 51% of its lookups.
* The reference queue holds only each line's set and way (10 bits instead of
  17), in places with their own clock gates. The miss table answers whether
  the oldest reference's set and way is still pending, since a way in use
  takes no other line. Cycle counts are unchanged at 16 lines.
* The reference queue takes 64 lines.
* A read gives its place back a cycle later, which takes the place count off
  the oldest line's pending check. This costs one point of the figure.

Lines from the final run::

    section 1: 9216 samples from cycle 989 to 18129
    FIGURE bipred_samples_per_kcycle 537
    PASS  bench        14 of 14 items passed, 86 s

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - Figure
     - Section's own cycles
     - Tag SRAM busy
     - Misses
     - Design cells
   * - 16 lines, shared round-robin
     - 273
     - 28,201
     - 50%
     - 61%
     - 108,019
   * - 64 lines, shared round-robin
     - 519
     - 14,149
     - 99%
     - 59%
     - not run
   * - 64 lines, round-robin in each set
     - 538
     - 13,539
     - 99%
     - 51%
     - 112,743
   * - 64 lines of set and way, round-robin in each set
     - 537
     - 13,540
     - 99%
     - 51%
     - 109,360

Queue depths of 32 and 48 lines give 453 and 520 with the final RTL. A
deeper pass queue in the temporal path (6 places) changes nothing. Before the
last two changes, 3 places there gave 529 and 4 combiner entries 508, against
538 with the present sizes. Cell counts come from the
flow's synthesis of the whole design at each step, and the last row also
holds other units' changes made meanwhile. Alone at 560 ps, the reference
cache and the temporal path meet their clock, the latter on a lane's
products. All ten bench runs, the four-state reset check and the lane check
pass.

Unchecked: the flow past synthesis with the deeper queue, and the gate-level
bench. The figure cannot reach 560 through the temporal path alone. The
section's own blocks need about 13,300 tag cycles even with compulsory misses
only, and with the 3,600 cycles before the section's first block, which the
earlier blocks' inter-layer fetches set, the figure stays below 545.
