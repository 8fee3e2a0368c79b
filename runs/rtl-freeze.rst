RTL freeze
==========

The RTL is frozen at commit e56fbee, the last of the three commits that
put a coarse clock gate in every unit (the plan's Power and test section).
The layouts from run slice-8 and top-cts-2 on are of this RTL. From here
on an RTL change needs a reason from a report, a review finding or a
failing test, and the commit that makes it names that reason.

The outlines were fixed from the first synthesis of the complete RTL and
are not changed by the freeze. They are derived in the plan's Outlines
section.

==========================  ==========================================
outline                     size
==========================  ==========================================
slice core                  133.596 x 158.49 um (53.0% at the first
                            synthesis)
slice block                 135.756 x 160.65 um
top die                     287.928 x 371.52 um
top spine                   16.416 x 331.452 um (52.9%)
==========================  ==========================================

At the freeze the landing checks (``make ci`` on a clean clone of commit
ab1d30d, which has this RTL) passed all seven steps in 38 minutes 53
seconds. Coverage, which runs in CI at both levels from now on:

==========  ==================  ==================
level       lines               branches
==========  ==================  ==================
rtb_top     97.96% (1249/1275)  97.59% (526/539)
rtb_slice   98.99% (884/893)    98.37% (363/369)
==========  ==================  ==================

The bench's twelve runs pass on this RTL, with 115.21 Gb/s a slice and
900.09 events per us in the workload run. The mutant run of the same CI
pass is in the third mutant record.
