Runs
====

====================  ==========  ===========  ==========  ==========  ========  =====  ============
run                   stage       WNS (SS)     TNS (SS)    hold        overflow  DRC    cell area
====================  ==========  ===========  ==========  ==========  ========  =====  ============
placement_first_rtl   3_6 place   -1,134.7 ps  -3,472 ns   -0.2 ps FF  n/a       n/a    14,514 um2
====================  ==========  ===========  ==========  ==========  ========  =====  ============
