Runs
====

One row per flow run that decided something. Slack figures are at SS with
5% OCV and the SDC's uncertainty; placed figures use ideal clocks. Area is the
standard-cell area without macros, taps or fill.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``p01``
     - first integration, CPC 2
     - detailed placement
     - -164.1
     - -15.3
     - +11.9
     - --
     - --
     - 81,422
     - 11,441.6
