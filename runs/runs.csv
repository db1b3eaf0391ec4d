run,date,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
fp1-equal-channels,2026-12-21,work tree,global route,-0.190,-0.19,-0.296,16653,n/a,901978
fp2-channel-regions,2026-12-21,work tree,global route,-0.863,-101.06,-0.299,111452,n/a,867163
fp3-regions-no-resize,2026-12-21,work tree,global route,-0.123,-0.38,-0.298,18933,n/a,859376
fp4-bin-selection,2026-12-21,work tree,global route,-0.845,-5.83,-0.287,5992,n/a,854020
fp5-openings-repair,2026-12-21,work tree,global route,0.651,0.00,-0.275,3843,n/a,853376
fp6-channel-feeds,2026-12-21,6511e8f,global route,0.646,0.00,-0.279,2602,n/a,855733
place-52f5528,2026-12-21,52f5528,global route,0.711,0.00,-0.280,2127,n/a,850426
place-e22237e,2026-12-21,e22237e,global route,0.533,0.00,-0.287,2841,n/a,849099
