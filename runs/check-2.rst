check-2: the grade's floorplan check holds the starting utilization
==================================================================

``make grade_check`` holds the grade's start within 51% to 53% of the
base's core (37,266 um2). On grade-1's placement it passes at 51.85%. To see
it fail, the start database was given to it twice with a changed component
list, through ``START_DEF``: once with 1,600 ``SDFHx4`` cells added, and
once with 9,000 scan flip-flops taken out::

    check: pass  starting utilization: 51.85% of the core at the start (19324 um2: 88107 components of 3_3_spare_cells.def and 1321 estimated hold buffers); 51.0% to 53.0% wanted
    check: FAIL  starting utilization: 53.80% of the core at the start (20048 um2: 89707 components of start_over.def and 1321 estimated hold buffers); 51.0% to 53.0% wanted
    check: FAIL  starting utilization: 43.05% of the core at the start (16043 um2: 79107 components of start_under.def and 1321 estimated hold buffers); 51.0% to 53.0% wanted

The two altered files were made for this run only and are not kept.
