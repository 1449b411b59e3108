Venues per partition from trial synthesis
=========================================

The partition is budgeted at about 27,000 cells. ``frp_port`` was
synthesized at the slow corner with the shared rule (``make synth-port
VENUES=N``) at every accepted venue count, with the RTL unchanged. The
counts include the eight SRAM macros and the clock gates that synthesis
adds. Area includes the macros (11,008 um2 for the eight).

.. list-table:: Synthesis by venue count
   :header-rows: 1

   * - VENUES
     - Cells
     - Registers
     - Area (um2)
     - Estimated slack (ps)
   * - 8
     - 31,659
     - 9,765
     - 16,253
     - -24
   * - 9
     - 32,823
     - 10,034
     - 16,424
     - -54
   * - 10
     - 34,239
     - 10,411
     - 16,639
     - -68
   * - 12
     - 36,441
     - 11,057
     - 17,007
     - -38
   * - 14
     - 38,106
     - 11,689
     - 17,373
     - -41
   * - 16
     - 40,701
     - 12,333
     - 17,742
     - -167
   * - 18
     - 42,885
     - 12,977
     - 18,152
     - -102
   * - 20
     - 45,990
     - 13,621
     - 18,570
     - -127
   * - 21
     - 48,136
     - 13,943
     - 18,861
     - -59

The counts for 11, 13, 15, 17 and 19 lie between their neighbours (35,391,
37,732, 39,391, 42,759 and 44,407). Every venue adds about 320 registers
(its leaf, two waiting headers and its origin) and about 1,000 cells. Even
the smallest count is 17% over the estimate, so 8 venues comes nearest to
27,000 and is the one built. All counts stay under the limit of 54,000.

The package now sets 8 as the default of ``VENUES``, and the make flow
builds the partition at that default, as the testbench and the sign-off
configuration elaborate it. ``make synth-port VENUES=N`` remains for trial
synthesis.
