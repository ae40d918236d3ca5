Runs
====

Each run that decided something has a record beside this file. Figures are at
SS with the project's constraints. Until the clock tree is built they use ideal
clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - ``corner_study``
     - kit
     - ngspice
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``synth_first``
     - tile
     - synthesis
     - -76 ps (estimate)
     - 
     - 
     - 
     - 
     - 3,259 um2
   * - ``synth_first``
     - top
     - synthesis, curve unit incomplete
     - -1,891 ps (estimate)
     - 
     - 
     - 
     - 
     - 
   * - ``place_first``
     - tile
     - detailed placement
     - -349.9 ps
     - -8,975 ps
     - not timed
     - routes globally
     - not run
     - 3,715 um2
   * - ``place_first``
     - top
     - detailed placement
     - -1,502 ps
     - -4,156 ns
     - not timed
     - busiest spot 122%
     - not run
     - 9,536 um2
   * - ``tile_place_repair``
     - tile
     - detailed placement with setup repair
     - -11.0 ps
     - -29.4 ps
     - not timed
     - not run
     - not run
     - 3,759 um2
