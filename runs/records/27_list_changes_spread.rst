List changes with the short lists spread
========================================

The Specification bounded the cost of a change of list after lists of B beats
by the stream buffer's 16 descriptors, (round trip + 8 + B) / 16 - B cycles
on average, with up to one cycle more after one-beat lists. The walker reads
and writes back every mask word, empty words included, and takes two cycles
for each. A list therefore starts no sooner than 2 d cycles after the one
before, where d is the number of mask words from that list's word to its own.
Once the probed lists lie two or more words apart this floor can exceed the
rule, and lists of 16 beats lose cycles too once they lie more than 8 words
apart. Run L8 measured the cost with the short lists spread over the mask
words, on the RTL of commit ``08197e8`` on 26 December 2026.

Section Rates of the Specification now takes, for each change, the largest of
0, (round trip + 8 + B) / 16 - B and 2 d - B, and bounds the cost of a change
by the average of that over the run. Every case met it. The same form with the
mean of d in place of each change's own d gave too little in 35 of the 129
cases, 33 at random steps and two after one-beat lists 1 and 2 apart at a
round trip of 2 cycles, so the section asks for the largest before the
average. The extra cycle after one-beat lists is now the term 2 d - B with
d = 1, and the cases with several lists in one word met the bound without it.

The late start after the long list stays in the bound. The cases showed that
it falls on the 16th short list, not the 17th, because the long list keeps
one of the 16 descriptors until its last beat is broadcast. The section now
names the 16th.

Run
---

Each case is a directed scan case of the testbench (``+test=case``) with case
files of its own, and the reference model gave its expected results. The batch
probes list 0, of 1,024 codes, with every query, and then up to 400 lists of B
beats (B = 1, 2, 3, 4, 8 and 16), each probed by one query, in ascending list
order and at ascending addresses. The list numbers step by 1, 2, 4, 8, 32 or
64, or by random steps of 1 to 4, 1 to 16, 1 to 32 or 1 to 64, one draw for
each range and the same at every B. Where the 4,096 lists run out a case has
fewer short lists: 127 at 32 apart, 63 at 64 apart, 253 at steps of 1 to 32
and 124 at steps of 1 to 64. The long list's first 64 codes score at most 240
and fill every heap. Every later code is a zero beat, which scores 2,040.

The testbench's memory returned every request a fixed round trip after it, in
request order, with ``rdreq_ready`` and ``result_ready`` high. The cases were:

* 4, 8, 32 and 64 apart and at steps of 1 to 16 and 1 to 64, at every length,
  at round trips of 21, 41 and 122 cycles (108 cases)
* steps of 1 to 32, after lists of 1, 4 and 16 beats at 41 and 122 cycles (6)
* 1 apart, after lists of one and two beats at 2, 11 and 41 cycles (6)
* 2 apart, after lists of one and two beats at 2 and 11 cycles (4)
* 4 apart, after one-beat lists at 2 cycles (1)
* steps of 1 to 4, after one-beat lists at 2, 11 and 21 cycles (3)
* steps of 1 to 16, after three-beat lists at 30 cycles (1)

The cost of a change is the cycles from the first read request of the first
short list to the last request, both counted, less the short beats, over the
changes. The same taken from the 33rd short list on leaves the late start out.

All 129 cases ended in BENCH PASS. In every case the round trip was exactly
the fixed one, the returns came in request order, and from the first short
list on ``rdresp_ready`` never fell, no partition raised ``code_stall`` and no
lane passed a survivor on a short list. The same counters saw 2,688 survivors
and 2,188 partition cycles of stall on the long list::

  one beat, 8 apart:
  CHANGE latency 40 first_short 48311 last_request 49952 short_requests 400 requests 656 trip 41 to 41 order_breaks 0 stalls 0 survivors 0 rdresp_low 0 starts 400 long_survivors 2688 stalls_before 2188
  16 beats, 64 apart:
  CHANGE latency 40 first_short 10115 last_request 11867 short_requests 1008 requests 1264 trip 41 to 41 order_breaks 0 stalls 0 survivors 0 rdresp_low 0 starts 63 long_survivors 2688 stalls_before 2188
  16 beats, random steps of 1 to 64:
  CHANGE latency 40 first_short 17031 last_request 19092 short_requests 1984 requests 2240 trip 41 to 41 order_breaks 0 stalls 0 survivors 0 rdresp_low 0 starts 124 long_survivors 2688 stalls_before 2188

With one and four lists to a mask word the cases gave run L7's figures, 2.21
and 1.27 cycles after one- and two-beat lists at a round trip of 41 cycles,
and 0.40, 0.52 and 1.23 after one-beat lists at a round trip of 2.

Result
------

Cycles a change from the 33rd short list on, at a round trip of 41 cycles,
with the bound of section Rates in brackets. The mean step is in mask words.

.. list-table::
   :header-rows: 1

   * - Lists
     - 1 beat
     - 2
     - 3
     - 4
     - 8
     - 16
   * - 4 apart (1 word)
     - 2.01 (2.12)
     - 1.07 (1.19)
     - 0.13 (0.25)
     - 0 (0)
     - 0 (0)
     - 0 (0)
   * - 8 apart (2 words)
     - 2.99 (3.00)
     - 1.98 (2.00)
     - 0.98 (1.00)
     - 0 (0)
     - 0 (0)
     - 0 (0)
   * - 32 apart (8 words)
     - 15.00 (15.00)
     - 14.00 (14.00)
     - 13.00 (13.00)
     - 12.00 (12.00)
     - 8.00 (8.00)
     - 0 (0)
   * - 64 apart (16 words)
     - 31.00 (31.00)
     - 30.00 (30.00)
     - 29.00 (29.00)
     - 28.00 (28.00)
     - 24.00 (24.00)
     - 16.00 (16.00)
   * - 1 to 16 apart (2.09 words)
     - 3.24 (3.70)
     - 2.24 (2.72)
     - 1.24 (1.75)
     - 0.22 (1.00)
     - 0 (0)
     - 0 (0)
   * - 1 to 64 apart (8.28 words)
     - 15.60 (15.75)
     - 14.60 (14.75)
     - 13.60 (13.76)
     - 12.60 (12.84)
     - 8.60 (9.54)
     - 0.86 (4.20)

At 32 and 64 apart the walker sets the cost at every round trip, exactly
2 d - B. At 4 and 8 apart and steps of 1 to 16 a round trip of 122 cycles
gives 7.08, 6.14, 5.20, 4.26 and 0.50 after lists of 1, 2, 3, 4 and 8 beats,
within 0.13 of the descriptors' term. At random steps the bound is loose,
because the walker runs ahead through short steps and the list queue holds
its lead over the long ones.

.. list-table:: Over all changes, with the late start, at 41 cycles
   :header-rows: 1

   * - Lists
     - Rule before
     - Measured
     - Rule now
     - With the mean of d
   * - 1 beat, 4 apart
     - 2.41
     - 2.21
     - 2.41
     - 2.41
   * - 1 beat, 8 apart
     - 2.41
     - 3.11
     - 3.28
     - 3.28
   * - 3 beats, 8 apart
     - 0.46
     - 1.11
     - 1.21
     - 1.21
   * - 8 beats, 32 apart
     - 0.06
     - 7.06
     - 8.06
     - 8.06
   * - 16 beats, 64 apart
     - 0
     - 12.02
     - 16.00
     - 16.00
   * - 4 beats, 1 to 16 apart
     - 0.17
     - 0.37
     - 1.20
     - 0.35
   * - 16 beats, 1 to 64 apart
     - 0
     - 0.63
     - 4.44
     - 0.55

Not run
-------

Round trips above 122 cycles, returns out of order, short lists of mixed
lengths, lists of more than 16 beats, more than one query on a short list,
stalls or heap inserts during the short lists, and short lists after a list of
fewer than 128 beats were not measured. Each random range was drawn once. The
cases, the script that made them and the wrapper that fixed the memory and
counted at the ports are not part of the repository, and no check holds the
rule.
