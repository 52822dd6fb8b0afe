Run table
=========

One row for each run that decided something. Slack is at the slow corner in ``func`` unless the record says
otherwise. Figures on SRAM read paths rest on the typical-only SRAM view and are estimates.

======================  ==============  ========  ========  ========  ========  ========  ============  ==========================
run                     stage reached   WNS ns    TNS ns    hold ns   overflow  DRC       area          record
======================  ==============  ========  ========  ========  ========  ========  ============  ==========================
trial FLOWS             synthesis       (est.)    n/a       n/a       n/a       n/a       13,953 to     trial_flows.rst
                                                                                          30,529 cells
placed 512              detailed place  +0.539    0         not run   not run   not run   6.253 mm2     placed_512.rst
                                                                                          core, 45.0%
routed, sign-off 1      GDS, sign-off   +0.305    0         +0.118    2 tracks  1         6.253 mm2     routed_full1.rst
                                                              (ff)      at last             core, 47.3%
                                                                        GR pass
======================  ==============  ========  ========  ========  ========  ========  ============  ==========================
