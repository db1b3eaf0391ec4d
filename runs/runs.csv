run,date,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
fp1-equal-channels,2026-12-21,work tree,global route,-0.190,-0.19,-0.296,16653,n/a,901978
fp2-channel-regions,2026-12-21,work tree,global route,-0.863,-101.06,-0.299,111452,n/a,867163
fp3-regions-no-resize,2026-12-21,work tree,global route,-0.123,-0.38,-0.298,18933,n/a,859376
fp4-bin-selection,2026-12-21,work tree,global route,-0.845,-5.83,-0.287,5992,n/a,854020
fp5-openings-repair,2026-12-21,work tree,global route,0.651,0.00,-0.275,3843,n/a,853376
fp6-channel-feeds,2026-12-21,6511e8f,global route,0.646,0.00,-0.279,2602,n/a,855733
place-52f5528,2026-12-21,52f5528,global route,0.711,0.00,-0.280,2127,n/a,850426
place-e22237e,2026-12-21,e22237e,global route,0.533,0.00,-0.287,2841,n/a,849099
gr1-inner-channels,2026-12-21,work tree,global route,0.440,0.00,-0.294,731,n/a,n/a
gr2-feeds-kept,2026-12-21,work tree,global route,0.552,0.00,-0.292,1201,n/a,n/a
gr3-no-rebuilt-cones,2026-12-21,work tree,global route,-2.401,-2.40,-0.293,678,n/a,n/a
gr4-alley-10,2026-12-21,work tree,global route,0.578,0.00,-0.279,929,n/a,n/a
gr5-joining-cells-in-spine,2026-12-21,work tree,global route,0.308,0.00,-0.292,1177,n/a,n/a
gr6-alley-16,2026-12-21,work tree,global route,-0.666,-0.67,-0.279,390,n/a,n/a
gr7-core-55,2026-12-21,work tree,global route,0.691,0.00,-0.289,207,n/a,n/a
gr8-core-52,2026-12-21,work tree,global route,0.637,0.00,-0.288,181,n/a,n/a
gr9-outer-56,2026-12-21,work tree,global route,0.582,0.00,-0.292,825,n/a,n/a
gr10-state-48,2026-12-21,work tree,global route,0.675,0.00,-0.287,76,n/a,n/a
gr11-core-50,2026-12-21,work tree,global route,0.276,0.00,-0.284,51,n/a,n/a
gr12-feeds-spread,2026-12-21,work tree,global route,0.473,0.00,-0.285,109,n/a,n/a
gr13-margin-alley-54,2026-12-21,work tree,global route,0.021,0.00,-0.278,48,n/a,n/a
gr14-margin-alley-55,2026-12-21,work tree,global route,0.239,0.00,-0.280,258,n/a,n/a
gr15-margin-alley-54.5,2026-12-21,work tree,global route,0.767,0.00,-0.282,79,n/a,n/a
route-1,2026-12-21,4b6f61a,GDS and sign-off,0.566,0.00,0.064,181,0,924417
ct1-sram-balance,2026-12-21,work tree,route,0.604,0.00,0.056,236,0,n/a
ct2-gr-tree-repair,2026-12-21,work tree,route,0.633,0.00,0.057,n/a,0,n/a
ct3a-routed-tree-repair-0.12,2026-12-21,work tree,route,0.562,0.00,0.026,n/a,0,n/a
ct3b-routed-tree-repair-slack,2026-12-21,work tree,route,0.607,0.00,0.072,n/a,0,n/a
ct3c-routed-tree-repair-no-timing,2026-12-21,work tree,route,0.583,0.00,0.077,n/a,0,n/a
route-2,2026-12-21,49f47d6,GDS and sign-off,0.483,0.00,0.023,266,0,921521
vss1-halo-3um,2026-12-21,work tree,GDS and sign-off,0.41,0.00,0.033,n/a,n/a,n/a
eco-1,2026-12-21,e108f02,ECO route and GDS,0.574,0.00,0.069,n/a,0,921521
signoff-clean,2026-12-21,6072451,ECO GDS and sign-off,0.483,0.00,0.023,266,0,921521
o1-outline-56,2026-12-21,work tree,global route,0.706,0.00,-0.278,653,n/a,851338
o2-opening-reserve,2026-12-21,work tree,global route,-0.488,-0.49,-0.292,1005,n/a,851206
o3-pocket-100,2026-12-21,work tree,global route,-0.449,-0.45,-0.290,524,n/a,851206
o4-feeds-after-repair,2026-12-21,work tree,global route,0.022,0.00,-0.292,759,n/a,853570
o5-lower-maps-12,2026-12-21,work tree,global route,-0.546,-11.08,-0.279,453,n/a,853844
o6-queue-22,2026-12-21,work tree,global route,-0.996,-16.69,-0.279,578,n/a,854434
o7-opening-20,2026-12-21,work tree,global route,0.747,0.00,-0.286,680,n/a,852975
o8-back-gaps-2,2026-12-21,work tree,global route,-1.488,-34.87,-0.298,575,n/a,854102
o9-lower-maps-10,2026-12-21,e1a0cb3,global route,-0.781,-1.40,-0.279,265,n/a,853679
r1-route-e1a0cb3,2026-12-21,e1a0cb3,detailed route,0.395,0.00,0.077,1455,0,n/a
r2-feeds-after-tree-repair,2026-12-21,work tree,detailed route,-0.595,-7.05,0.079,1930,0,n/a
r3-clusters-100um,2026-12-21,work tree,detailed route,-1.539,-4.56,0.029,4271,0,n/a
r4-sinks-by-depth,2026-12-21,work tree,detailed route,0.281,0.00,0.067,1518,0,n/a
r6-sinks-from-channel-buffers,2026-12-21,work tree,detailed route,0.174,0.00,0.098,1095,0,n/a
r7-sinks-by-arrival,2026-12-21,work tree,detailed route,0.393,0.00,0.058,1073,0,n/a
r9-sram-taps-free-clock,2026-12-21,work tree,detailed route,0.312,0.00,0.076,1359,0,n/a
r10-tree-buf8,2026-12-21,work tree,detailed route,0.406,0.00,0.063,1731,0,n/a
r14-tree-repair-after-hold,2026-12-21,a9150e2,detailed route,0.506,0.00,0.069,2279,0,n/a
r15-routed-tree-120ps,2026-12-21,b17d814,detailed route,0.518,0.00,0.066,2279,0,n/a
r16-balance-fanout-limit,2026-12-21,094f7c1,detailed route,0.436,0.00,0.071,1547,0,n/a
r17-route-hold-0.2,2026-12-21,work tree,detailed route,0.102,0.00,0.116,2572,0,n/a
r18-route-cap-margin-30,2026-12-21,work tree,detailed route,0.324,0.00,0.039,n/a,0,n/a
r19-tree-repair-no-remap-feeds,2026-12-21,work tree,detailed route,-0.063,-0.06,0.003,2036,0,n/a
r20-tree-repair-no-remap,2026-12-21,work tree,detailed route,0.356,0.00,0.000,n/a,0,n/a
r21-repair-on-extracted-wires,2026-12-21,fdeb27c,detailed route,0.436,0.00,0.071,1547,0,n/a
r22-tree-repair-by-skew-at-global-route,2026-12-22,work tree,detailed route,0.463,0.00,0.005,2424,0,n/a
r23-routed-tree-repair-no-useful-skew,2026-12-22,work tree,detailed route,0.463,0.00,0.005,2424,0,n/a
r24-routed-tree-repair-by-skew,2026-12-22,work tree,detailed route,0.453,0.00,0.008,2424,0,n/a
release-1.0,2026-12-22,219f65a,ECO GDS and sign-off,0.016,0.00,0.060,1547,0,952302
a1-regions-gates-as-placed,2026-12-22,work tree,detailed route,-1.361,-7.53,0.079,35,0,n/a
a2-regions-gates-moved,2026-12-22,765111b,detailed route,-0.490,-0.49,0.054,1787,0,n/a
a3-regions-gates-fed-from-trunk,2026-12-22,work tree,detailed route,0.151,0.00,0.083,1591,0,n/a
a3n-same-without-route-tree-repair,2026-12-22,work tree,detailed route,0.139,0.00,0.072,1,0,n/a
a4-regions-pads-trimmed,2026-12-22,d3e75ec,detailed route,-0.052,-0.05,0.044,1282,0,n/a
a5-regions-corner-estimates,2026-12-22,work tree,detailed route,0.204,0.00,0.056,42,0,n/a
a6-regions-corner-estimates-trim,2026-12-22,a4c44ef,detailed route,-0.148,-0.15,0.050,1167,0,n/a
release-1.0.1,2026-12-22,548857b,ECO GDS and sign-off,0.016,0.00,0.060,1547,0,952302
b0-builder-corner-estimates,2026-12-22,387495c,detailed route,0.423,0.00,0.075,1454,0,n/a
c1-builder-trim-pads-added-no-wire-load,2026-12-22,work tree,detailed route,0.378,0.00,0.120,1454,0,n/a
c2-builder-trim-wire-loads-sizes,2026-12-22,work tree,detailed route,0.369,0.00,0.095,1454,0,n/a
c3-builder-trim-planned-100-70,2026-12-22,work tree,detailed route,0.348,0.00,0.117,1454,0,n/a
c4-builder-trim-stage,2026-12-22,d9fce04,detailed route,0.371,0.00,0.115,1454,0,n/a
release-1.1,2026-12-22,5f17be7,ECO GDS and sign-off,0.372,0.00,0.112,1454,0,959819
p1-linearity-reads,2026-12-23,92d6e4f,final GDS (trim stage figures),0.175,0.00,0.092,1728,0,n/a
p2-all-gates,2026-12-23,3cf3d37,final GDS and block sign-off,0.051,0.00,0.119,1866,0,944930
p3-tree-by-load,2026-12-23,00b9762,ECO GDS and sign-off (record run),0.284,0.00,0.117,196,0,945360
t1-trim-pad-wires-140,2026-12-23,2889186,trim stage (figures from its extraction),0.276,0.00,0.117,196,0,n/a
p4-trim-pad-wires-120,2026-12-23,c004be2,ECO GDS and sign-off (record run),0.277,0.00,0.117,196,0,945636
release-1.2,2026-12-23,fb64cf9,ECO GDS and sign-off,0.284,0.00,0.117,196,0,945360
release-1.2.1,2026-12-23,c1ee579,ECO GDS and sign-off,0.277,0.00,0.117,196,0,945636
t3-trim-fresh-pad-names,2026-12-23,191df57,final GDS (trim stage figures),0.274,0.00,0.117,196,0,n/a
release-1.3,2026-12-23,8f35f77,ECO GDS and sign-off,0.250,0.00,0.116,622,0,924081
