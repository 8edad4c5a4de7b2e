run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
tile-placement-1,c0069a0,mlse_tile,place,-14.4,-10513.8,,,,4032.2,SS func; ideal clock; 14.1% SLVT; shift +644.8
tile-placement-1,c0069a0,mlse_tile,cts,-49.1,-41443.2,3.4,,,,SS func on estimates; hold at FF; 3116 hold buffers
tile-placement-1,c0069a0,mlse_tile,grt,-50.7,,,3,,,both corners in one session; overflow on M3 before repair
tile-placement-1,c0069a0,mlse_tile,route,-26.5,-19542.5,-6.4,,0,4376.4,SS func extracted; only the 852 pass-through outputs fail; hold at FF
top-placement-1,aa133e6,mlse_top,place,72.4,0.0,,,,677.1,SS func with the position-code cuts; as constrained -591.7; shift +898.3; 11.2% SLVT
tile-route-2,6990e29,mlse_tile,place,38.4,0.0,,,,3737.0,SS func; ideal clock; 14.0% SLVT; shift +584.5
tile-route-2,6990e29,mlse_tile,cts,2.4,0.0,4.9,,,,SS func on estimates; hold at FF; M5 trunk and 27 gate copies; 2590 hold buffers
tile-route-2,6990e29,mlse_tile,grt,-1.6,-1.6,10.2,2,,,SS func on global-route estimates; 693 hold buffers; 2 gcell edges over by 2 tracks
tile-route-2,6990e29,mlse_tile,route,5.6,0.0,8.7,,0,4342.4,SS func extracted; shift +526.2; 14.7% SLVT; clock 194.7 to 219.3 ps at SS; skew 24.6 ps
tile-route-2,6990e29,mlse_tile,signoff,19.8,0.0,8.4,,0,4342.4,whole sign-off; only record fails; static drop 0.29%; clock mean 208.9 ps at SS
