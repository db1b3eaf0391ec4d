run,date,commit,change,power_mw,clock_mw,clock_share_pct,macro_mw,macro_share_pct,frame_mw,idle_mw,setup_func_ns,setup_shift_ns,hold_fast_ns,related_slow_ps,sram_slow_ps,related_fast_ps,sram_fast_ps,overflow_reserve_tracks,overflow_physical_tracks
release-1.1,2026-12-22,5f17be7,release 1.1 as built (sign-off runs),152.89,19.28,12.6,76.34,49.9,45.38,29.11,0.472,0.372,0.112,172,131,126,94,1454,0
p1-linearity-reads,2026-12-23,92d6e4f,linearity reads to the needed macros and gates on lane stages 9-11 and stream input; outline shrunk by the old floorplan sizing; power on the trimmed DEF and timing from the trim stage,124.76,17.03,13.6,52.90,42.4,n/a,n/a,0.175,0.855,0.092,162,122,75,80,1728,0
p2-all-gates,2026-12-23,3cf3d37,all enabled banks behind gates; tree on sg13g2_buf_8 (whole sign-off run of the block),115.99,16.67,14.4,52.89,45.6,n/a,n/a,0.288,0.051,0.119,195,135,120,91,1866,0
p3-tree-by-load,2026-12-23,00b9762,p2 plus the loaded flags gated; tree sized by load (sign-off record run; skew from the project's clock check; frame and idle from make power-windows),112.16,13.58,12.1,52.89,47.2,25.81,9.87,0.284,0.413,0.117,193,99,122,54,196,0
p4-trim-pad-wires-120,2026-12-23,c004be2,p3 with the trim's kept pads laid anew instead of their loads zeroed and later rounds aimed at 120 ps; filler-wide fill (sign-off record run; skew from the project's clock check; frame and idle from make power-windows),112.20,13.62,12.1,52.89,47.1,25.83,9.89,0.277,0.413,0.117,165,100,122,54,196,0
t1-trim-pad-wires-140,2026-12-23,2889186,p3 with the trim's kept pads laid anew instead of their loads zeroed and later rounds aimed at 140 ps (trim stage only; skew from the project's clock check on its DEF; timing from the trim's extraction; power not run),n/a,n/a,n/a,n/a,n/a,n/a,n/a,0.276,0.413,0.117,193,100,122,54,196,0
t3-trim-fresh-pad-names,2026-12-23,191df57,t2 with the settled pads under new names (TRIM_PAD_NAMES=fresh; trim stage and final layout only; skew from the project's clock check; timing from the trim's extraction; power not run),n/a,n/a,n/a,n/a,n/a,n/a,n/a,0.274,0.413,0.117,161,100,122,54,196,0
