Runs
====

Each row is one run of the flow that decided something, named by the title of
its record in this folder. Timing is the flow's own at the slow corner with 5%
derates and 250 ps of setup uncertainty; hold is at the fast corner once the
tree is built, and against ideal clocks before it. A dash means that the
stage was not reached or the figure does not apply. The row marked signoff
gives the sign-off command's own slack, over both modes and three corners.

=================================================  =======  =======  ======  ======  ======  ========  ===  =========
Record                                             RTL      Stage    WNS ns  TNS ns  Hold    Overflow  DRC  Cell area
                                                                                     ns                     um2
=================================================  =======  =======  ======  ======  ======  ========  ===  =========
Power grid: rails, straps and via stacks           004c107  grid     --      --      --      --        --   --
SRAM read-data load limit                          004c107  place    --      --      --      --        --   707,516
First placement at 32 lanes                        004c107  place    0.860   0.00    -0.478  --        --   707,516
First placement at 32 lanes                        004c107  finish   0.719   0.00    0.077   0         0    747,961
Floorplan at 24, 32 and 48 lanes (24)              004c107  place    0.583   0.00    -0.615  --        --   643,297
Floorplan at 24, 32 and 48 lanes (48)              004c107  place    0.742   0.00    -0.483  --        --   835,727
Flow gates on bad inputs                           004c107  place    --      --      --      --        --   --
Early sign-off of the placed design                004c107  place    --      --      --      --        --   --
Sign-off timing of the routed design               004c107  finish   0.671   0.00    0.059   0         0    757,840
Sign-off timing of the routed design               004c107  signoff  0.641   0.00    0.068   --        --   757,840
Flow at the RTL's own 24 lanes                     e108e72  place    0.584   0.00    -0.548  --        --   653,351
Flow at the RTL's own 24 lanes                     e108e72  finish   0.783   0.00    0.047   0         0    700,963
Flow at the RTL's own 24 lanes                     e108e72  signoff  0.782   0.00    0.030   --        --   700,963
Hand-off views                                     e108e72  views    0.769   0.00    0.038   --        --   700,963
Power states at the typical corner                 119c36f  finish   0.781   0.00    0.060   0         0    701,625
Power states at the typical corner                 119c36f  signoff  0.784   0.00    0.028   --        --   701,625
Whole sign-off run                                 e108e72  signoff  0.782   0.00    0.030   --        0    700,963
Checks of the frozen RTL                           119c36f  signoff  0.784   0.00    0.028   --        0    701,625
GDS and the kit's decks                            e108e72  gds      --      --      --      --        0    700,963
Flow after the second review                       5f40510  place    0.789   0.00    -0.661  --        --   677,203
Flow after the second review                       5f40510  finish   0.952   0.00    0.073   0         0    729,353
Whole sign-off after the second review             5f40510  signoff  0.896   0.00    0.060   --        0    729,353
Cell census                                        5f40510  place    0.799   0.00    -0.659  --        --   676,628
Cell census                                        5f40510  finish   0.950   0.00    0.097   0         0    730,735
Cell census                                        5f40510  signoff  0.973   0.00    0.088   --        --   730,735
Mutants after closure                              5f40510  mutants  --      --      --      --        --   --
Acquisition range and residual timing              5f40510  bench    --      --      --      --        --   --
Mutants after closure (second round)               5f40510  mutants  --      --      --      --        --   --
Fill below TopMetal2                               5f40510  gds      --      --      --      --        0    729,353
Whole sign-off after closure                       5f40510  finish   0.950   0.00    0.097   0         0    730,735
Whole sign-off after closure                       5f40510  signoff  0.973   0.00    0.088   --        0    730,735
Release run 1.0                                    5f40510  signoff  0.973   0.00    0.088   --        0    730,735
Hand-off set built twice                           5f40510  handoff  --      --      --      --        --   730,735
Fill timing from the fill's geometry               5f40510  fill     0.873   0.00    0.093   --        --   730,735
Density check                                      5f40510  density  --      --      --      --        --   --
Own metal and Activ fill                           5f40510  fill     0.844   0.00    0.095   --        --   730,735
Release run 1.1                                    5f40510  signoff  0.973   0.00    0.088   --        0    730,735
Fractional interval step in the model              9326142  model    --      --      --      --        --   --
Bench of release 1.2                               1b8e8be  bench    --      --      --      --        --   --
Layout edit of release 1.2                         e908387  eco      0.950   0.00    0.096   --        0    738,691
Layout edit of release 1.2                         e908387  signoff  0.942   0.00    0.088   --        0    738,691
Netlist edit of release 1.2                        0524be1  netlist  --      --      --      --        --   --
Release run 1.2, main build                        08af433  signoff  0.868   0.00    0.088   --        0    737,946
Release run 1.2                                    08af433  signoff  0.868   0.00    0.088   --        0    737,946
Flow of release 1.2's RTL on the kept floorplan    02519be  place    0.582   0.00    -0.597  --        --   675,690
Flow of release 1.2's RTL on the kept floorplan    02519be  finish   0.918   0.00    0.090   0         0    729,839
Flow of release 1.2's RTL on the kept floorplan    02519be  fill     0.779   0.00    0.091   --        --   729,839
Timing views with one corner loaded                02519be  views    0.816   0.00    0.073   --        --   729,839
Release 2.0 acquisition box                        4d3eed3  model    --      --      --      --        --   --
Flow of the release 2.0 RTL on the kept floorplan  7675c53  place    0.801   0.00    -0.550  --        --   715,211
Flow of the release 2.0 RTL on the kept floorplan  7675c53  finish   0.937   0.00    0.090   0         0    768,529
Flow of the release 2.0 RTL on the kept floorplan  7675c53  fill     0.812   0.00    0.093   --        --   768,529
RTL freeze 2.0                                     27b5e82  place    0.645   0.00    -0.589  --        --   715,539
RTL freeze 2.0                                     27b5e82  finish   0.909   0.00    0.091   0         0    775,627
Abstract of release 2.0                            27b5e82  views    --      --      --      --        --   775,627
Release run 2.0                                    27b5e82  signoff  0.914   0.00    0.081   --        0    775,627
Release 2.0's clock trees                          27b5e82  finish   --      --      --      --        --   775,627
Release 2.1 clock tree                             27b5e82  cts      1.019   0.00    0.100   --        --   754,952
Release 2.1 clock tree                             27b5e82  finish   0.996   0.00    0.097   4         0    763,140
Release 2.1 clock tree                             27b5e82  fill     0.766   0.00    0.099   --        --   762,886
Release run 2.1                                    27b5e82  signoff  0.930   0.00    0.081   --        0    763,140
Send rule and the settled timing                   68f7938  model    --      --      --      --        --   --
Release run 2.2                                    4b0b4e1  cts      1.097   0.00    0.100   --        --   758,532
Release run 2.2                                    4b0b4e1  finish   1.109   0.00    0.096   0         0    763,946
Release run 2.2                                    4b0b4e1  fill     0.917   0.00    0.094   --        --   763,946
Release run 2.2                                    4b0b4e1  signoff  1.093   0.00    0.086   --        0    763,946
Ten headers and the sent instants                  1c36655  model    --      --      --      --        --   --
Release run 2.3                                    91b24c8  cts      1.041   0.00    0.100   --        --   755,924
Release run 2.3                                    91b24c8  finish   1.088   0.00    0.105   0         0    770,692
Release run 2.3                                    91b24c8  fill     0.897   0.00    0.109   --        --   770,692
Release run 2.3                                    91b24c8  signoff  1.016   0.00    0.083   --        0    770,692
Coasting through fades                             a03c939  model    --      --      --      --        --   --
Release run 2.4                                    a03c939  cts      1.059   0.00    0.100   --        --   757,623
Release run 2.4                                    a03c939  finish   1.175   0.00    0.095   0         0    766,125
Release run 2.4                                    a03c939  fill     1.045   0.00    0.095   --        --   766,125
Release run 2.4                                    a03c939  signoff  1.134   0.00    0.077   --        0    766,125
=================================================  =======  =======  ======  ======  ======  ========  ===  =========
