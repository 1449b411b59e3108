Runs
====

Each run that decided something has a record of its own in this folder.
Slack is at the slow corner. Figures that rest on the SRAM's typical-only
view are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``port_channel_trial``, 13 um channel
     - global route, failed
     - 
     - 
     - 
     - 540 nets on 572 tracks
     - 
     - 
   * - ``port_channel_trial``, 15.70 um channel
     - detailed route, not closed
     - 
     - 
     - 
     - 0
     - 1,099
     - 
   * - ``port_channel_trial``, 15.70 um, obstruction pulled back
     - detailed route, not closed
     - 
     - 
     - 
     - 0
     - 281
     - 
   * - ``port_channel_trial``, 15.70 um, obstruction and stripes back
     - detailed route
     - 
     - 
     - 
     - 0
     - 0
     - 
   * - ``port_channel_trial``, unturned control
     - detailed route
     - 
     - 
     - 
     - 0
     - 0
     - 
   * - ``port_venues``
     - synthesis, 8 to 21 venues
     - 
     - 
     - 
     - 
     - 
     - 16,253 to 18,861
   * - ``port_place``, 8 venues, eight draws
     - global placement with scan, legalized
     - -38.4 to 14.7
     - -139.0 to 0
     - not judged
     - 
     - 
     - 
   * - ``port_place``, 8 venues, draw 4 (kept)
     - global placement with scan, legalized
     - 14.7
     - 0
     - not judged
     - 57 gcell edges (global route check)
     - 
     - 17,523
   * - ``port_floorplan_check``
     - floorplan check on a bank turned to R0, failed as it must
     - 
     - 
     - 
     - 
     - 
     - 
