List changes after short lists
==============================

The Specification gave the cost of a change of list after a list of B beats
as about (round trip + 6) / 16 - B cycles, 1.9 cycles after one-beat lists at
a round trip of 41 cycles. Run L7 measured it on the RTL of commit
``8abba3f`` on 26 December 2026, and section Rates now gives a bound that
every measured point meets.

Run
---

Each case is a directed scan case of the testbench (``+test=case``) with case
files of its own, and the reference model gave its expected results. The
batch probes a list of 1,024 codes with every query and then 400 lists of B
beats (B = 1 to 16), each probed by one query, in ascending list order and at
ascending addresses, with one, two or four lists to a mask word. The long
list's first 64 codes fill every heap. Every later code scores 2,040 against
at most 240, so no survivor reaches a heap bank on the short lists. The
testbench's memory returns every request a fixed round trip after it, in
request order, and ``rdreq_ready`` and ``result_ready`` stay high. The cost of
a change is the cycles from the first read request of the first short list to
the last request, both counted, less the 400 B beats, over the 399 changes.

The 1,008 cases (16 lengths, three layouts, 21 round trips from 1 to 122
cycles) all ended in BENCH PASS. In every case the round trip was exactly the
fixed one, the returns came in request order, and from the first short list
on ``rdresp_ready`` never fell, no partition raised ``code_stall`` and no lane
passed a survivor::

  one beat, four lists a word:
  CHANGE latency 40 first_short 48310 last_request 49590 short_requests 400 requests 656 trip 41 to 41 order_breaks 0 stalls 0 survivors 0 rdresp_low 0
  one beat, one list a word:
  CHANGE latency 20 first_short 48290 last_request 49179 short_requests 400 requests 656 trip 21 to 21 order_breaks 0 stalls 0 survivors 0 rdresp_low 0
  16 beats, four lists a word:
  CHANGE latency 121 first_short 48394 last_request 54793 short_requests 6400 requests 6656 trip 122 to 122 order_breaks 0 stalls 0 survivors 0 rdresp_low 0

Result
------

Cycles a change, with four lists to a mask word. One and two lists to a word
give the same figures except after one-beat lists at round trips up to 21
cycles, shown in brackets (one list a word, then two).

.. list-table::
   :header-rows: 1

   * - Round trip
     - 1 beat
     - 2
     - 3
     - 4
     - 6
     - 8
     - 9 to 16
   * - 1 to 11
     - 0.40 (1.23, 0.52)
     - 0.25
     - 0.21
     - 0.17
     - 0.10
     - 0.02
     - 0
   * - 21
     - 1.01 (1.23, 1.01)
     - 0.25
     - 0.21
     - 0.17
     - 0.10
     - 0.02
     - 0
   * - 41
     - 2.21
     - 1.27
     - 0.33
     - 0.17
     - 0.10
     - 0.02
     - 0
   * - 60
     - 3.35
     - 2.41
     - 1.47
     - 0.53
     - 0.10
     - 0.02
     - 0
   * - 80
     - 4.55
     - 3.61
     - 2.67
     - 1.73
     - 0.10
     - 0.02
     - 0
   * - 100
     - 5.76
     - 4.82
     - 3.88
     - 2.94
     - 1.06
     - 0.02
     - 0
   * - 122
     - 7.08
     - 6.14
     - 5.20
     - 4.26
     - 2.38
     - 0.50
     - 0

Two parts make up these figures. The 17th short list started 128 - 15 B
cycles late (113 after one-beat lists, 8 after eight-beat lists, none from
nine beats on) at every round trip and in every layout, because the first 16
short lists held their descriptors while the long list's beats ahead of them
were broadcast. Over lists 100 to 400 alone, a change cost at most
(round trip + 8 + B) / 16 - B cycles, and within 0.13 cycles of it where that
is positive, except after one-beat lists at short round trips. There the
walker, with its two cycles for each mask word, set the cost: 1.00 cycle with
one list a word at round trips up to 21, and 0.25 with two and 0.13 with four
at round trips up to 11.

.. list-table:: At a round trip of 41 cycles
   :header-rows: 1

   * - Lists of
     - Rule before
     - Lists 100 to 400
     - Rule now
     - Over the 399 changes
   * - 1 beat
     - 1.9
     - 2.03
     - 2.13
     - 2.21
   * - 2 beats
     - 0.9
     - 1.08
     - 1.19
     - 1.27
   * - 3 beats
     - 0
     - 0.13
     - 0.25
     - 0.33
   * - 4 beats
     - 0
     - 0
     - 0
     - 0.17

Not run
-------

Round trips above 122 cycles, where the slot turn binds long lists too,
returns out of order, short lists of mixed lengths, and short lists after a
list of fewer than 128 beats were not measured. The cases and the wrapper
that fixes the memory are not part of the repository, and no check holds the
rule.
