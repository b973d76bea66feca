run,date,commit,rotators,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,core_um,utilization_pct,record
r01-size-1,2026-12-21,ebd5539,1,synthesis,,,,,,42981,,,r01-sizing.rst
r01-size-2,2026-12-21,ebd5539,2,synthesis,,,,,,46820,,,r01-sizing.rst
r01-size-3,2026-12-21,ebd5539,3,synthesis,,,,,,49431,,,r01-sizing.rst
r02-place,2026-12-21,ebd5539+rotators3,3,detailed placement,0.0407,0.0,0.0112,,,49431,291.06 x 145.53,57.2,r02-first-placement.rst
r03-route,2026-12-21,914a27d+b4f318b,3,routed; sign-off FAIL,0.096,0.0,0.0014,0,241 (deck; router 0),50067,291.6 x 145.8,59.4,r03-first-signoff.rst
r04-signoff,2026-12-21,70ebfb4,3,whole sign-off stopped,,,,,,50067,291.6 x 145.8,59.4,r05-signoff-pass.rst
r05-signoff,2026-12-21,7f055ab,3,routed and signed off (SIGNOFF PASS),0.0941,0.0,0.0056,0,0,50067,291.6 x 145.8,59.4,r05-signoff-pass.rst
r06-encoder-rate,2026-12-21,f8d18e1,3,synthesis,,,,,,50235,,,r06-encoder-rate.rst
