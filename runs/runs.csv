run,commit,stage,clk_wns_ps,clk_tns_ps,axi_wns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,record
place-resetgate,fb82d2b,place,-3.5,,,,,,,,place-timing.rst
place-rtl,8a6b048,place,-72.8,-1906.6,274.1,-3.9 FF before tree,,,,57925,place-timing.rst
route-1,ba3362e,final,21.8,0.0,150.9,8.8 FF,0,0,,,route.rst
signoff-1,ba3362e,signoff,24.4,0.0,,7.6 FF,0,323,10922,58090,signoff-1.rst
freeze,bcb0e6d,place,19.9,0.0,331.6,4.5 FF before tree,,,,59457,place-timing.rst
route-b,f942576,final,31.1,0.0,,10.1 FF,0,0,,,route.rst
route-2,e4bd89e,final,33.6,0.0,221.9,9.1 FF,0,0,11331,,route.rst
signoff-2,e4bd89e,signoff,30.2,0.0,,6.5 FF,0,0,11100,59437,signoff-2.rst
signoff-3,c31ed8d,signoff,30.2,0.0,,6.5 FF,0,0,11100,59437,signoff-3.rst
route-3,4441657,final,30.2,0.0,240.1,9.7 FF,0,0,10972,,closure.rst
signoff-4,4441657,signoff,26.6,0.0,,9.5 FF,0,0,10972,59437,signoff-4.rst
eco-1,aacb850,signoff,26.6,0.0,,9.5 FF,0,0,10972,58913,eco-1.rst
signoff-5 vox,4d8bb7b,signoff,26.6,0.0,,9.5 FF,0,0,10972,59437,signoff-5.rst
signoff-5 vox-eco,4d8bb7b,signoff,26.6,0.0,,9.5 FF,0,0,10972,58913,signoff-5.rst
eco-2,07e5137,signoff,35.8,0.0,,10.1 FF,0,0,10975,59437,eco-2.rst
signoff-6 vox,939433e,signoff,35.8,0.0,,10.1 FF,0,0,10975,59437,signoff-6.rst
signoff-6 vox-eco,939433e,signoff,35.4,0.0,,10.1 FF,0,0,10975,59107,signoff-6.rst
grade-1100 try0,27be493,signoff,13.3,0.0,,7.5 FF,0,,11289,59383,grade-1100.rst
signoff-7 vox,33b536e,signoff,35.8,0.0,,10.1 FF,0,0,10975,59437,signoff-7.rst
signoff-7 vox-eco,33b536e,signoff,35.4,0.0,,10.1 FF,0,0,10975,59107,signoff-7.rst
signoff-7 vox-1100,33b536e,signoff,28.3,0.0,,11.7 FF,0,0,11114,59363,signoff-7.rst
grade-g1 place,uncommitted,place,-109.1,-6865.0,256.7,7.0 FF before tree,,,,,grade-1100-power.rst
grade-g3 place,uncommitted,place,-36.2,-683.3,244.7,10.0 FF before tree,,,,,grade-1100-power.rst
grade-g6 cts,uncommitted,cts,-28.0,-2282.2,88.1,3.6 FF,,,,,grade-1100-power.rst
grade-g7 route,fd64274,route,2.7,0.0,120.2,10.0 FF,0,0,,,grade-1100-power.rst
grade-g8 signoff slack,fd64274,signoff,16.8,0.0,,9.9 FF,0,,,70442,grade-1100-power.rst
signoff-8 vox,9240f8f,signoff,35.8,0.0,,10.1 FF,0,0,10975,59437,signoff-8.rst
signoff-8 vox-eco,9240f8f,signoff,35.4,0.0,,10.1 FF,0,0,10975,59107,signoff-8.rst
signoff-8 vox-1100,9240f8f,signoff,16.8,0.0,,9.9 FF,0,0,11267,59298,signoff-8.rst
base-a route,8029ff7,final,23.3,0.0,,9.7 FF,0,0,,,release-2.0.rst
base-b route,8029ff7,final,33.5,0.0,,9.6 FF,0,0,,,release-2.0.rst
base-d route,20dd412,final,32.4,0.0,,10.2 FF,0,0,11135,69708,release-2.0.rst
base-g route,03b4d3c,final,24.1,0.0,,10.0 FF,0,0,,,release-2.0.rst
grade-f route,03b4d3c,final,13.7,0.0,,10.1 FF,0,0,11266,70220,release-2.0.rst
signoff-9 vox,03b4d3c,signoff,33.1,0.0,,5.4 FF,0,0,11192,59193,signoff-9.rst
signoff-9 vox-1100,03b4d3c,signoff,22.6,0.0,,5.9 FF,0,0,11266,59263,signoff-9.rst
compact first plan,working change,place,-52.0,-723.5,284.9,1.0 FF before tree,,,,,compact.rst
compact try 1 (4 threads),working change,route,40.2,0.0,128.9,0.5 FF before hold stage,0,0,,,compact.rst
compact try 2 (4 threads),working change,route,33.7,0.0,113.3,4.6 FF before hold stage,0,0,,,compact.rst
compact-1,working change,final,26.1,0.0,243.9,15.1 FF,0,0,,,compact.rst
signoff compact-1,working change,signoff,20.3,0.0,,10.1 FF,0,0,10912,59193,compact.rst
compact try 3,working change,final,20.5,0.0,234.6,15.0 FF,0,0,,,compact.rst
compact try 5,working change,final,27.5,0.0,269.5,15.1 FF,0,0,,,compact.rst
compact-2,3ac61e6,final,33.2,0.0,195.5,15.0 FF,0,0,,,compact.rst
signoff compact-2,3ac61e6,signoff,37.1,0.0,,14.1 FF,0,0,10965,59193,compact.rst
