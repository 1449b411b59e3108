Elaboration check of the venue count
====================================

A ring must hold the largest record (96 lines), so ``frp_port`` refuses a
venue count outside 8 to 21 at elaboration. ``make venues-check``
(``scripts/venues_check.sh``) elaborates the partition with the Yosys SystemVerilog
front end at 7, 8, 21 and 22 venues and compares each outcome with the
expected one.

.. code-block:: text

   venues check: VENUES=7 refused, as expected
   venues check: VENUES=8 accepted, as expected
   venues check: VENUES=21 accepted, as expected
   venues check: VENUES=22 refused, as expected
   venues check: PASS

At 22 the front end stops on both checks:

.. code-block:: text

   rtl/frp_release.sv:55:5: error: $error encountered: VENUES must lie between MIN_VENUES and MAX_VENUES
   rtl/frp_port.sv:61:5: error: $error encountered: frp_port: VENUES must be 8 to 21

The script was also run on a copy of the RTL with both ``$error`` lines
removed. It then failed, as it must:

.. code-block:: text

   venues check: VENUES=7 accepted, expected refused
   venues check: VENUES=22 accepted, expected refused
   venues check: FAIL (2 cases)
