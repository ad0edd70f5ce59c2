Hold repair cap
===============

The partition's hold repair was capped at 10% of its instances
(``HOLD_BUFFER_PERCENT``), above the specification's 7% limit on hold buffer
area, and the top's at the tool's default. Both levels now cap each repair
call at 6%.

Run K1 rebuilt release 1.0's commit ``fb7cd8b`` with only that change, in a
clean build folder at the pinned six threads, and compared every stage's DEF
with a build of ``fb7cd8b`` made beside it:

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - DEF checksum, both builds
   * - Partition
     - 3_place, 4_cts, 6_final
     - ``120cd2e2f4a4``, ``9783e3aea356``, ``d880178d04d1``
   * - Top
     - 3_place, 4_cts, 6_final
     - ``4ab88998f54b``, ``deb358556f47``, ``6c95ce394e4e``

Nothing moved: one repair call adds at most about 1,500 buffers at the
partition and a few hundred at the top, far below either cap. The final
checksums equal those of run R1.
