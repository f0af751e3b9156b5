run,commit,stage,mode,corner,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
place-1,919a71a,3_place,func,slow,-98.2,-1213.8,-14.9,0.099,,9827.6,46660
place-2,919a71a,3_3_place_gp,func,slow,,,,0.754,,,
place-3,2032ca2*,3_place,func,slow,0.4,0.0,-2.7,,,10257,49354
place-4,e11a31d,3_place,func,slow,8.8,0.0,-11.5,0.094,,10822.2,53947
place-5,e11a31d,3_place,func,slow,-106.6,-1173.9,-11.6,,,10781.8,53596
place-6,7caad80,3_place,func,slow,2.1,0.0,-11.3,0.097,,10782.8,53616
cts-1,e11a31d,4_cts (stopped),flow,slow,-470.3,,,,,,
cts-2,7caad80*,4_cts (stopped),flow,slow,-231.4,,,,,,
cts-3,7caad80*,4_cts (stopped),flow,fast,,,-949.7,,,,
cts-4,bfdb1a8,4_cts,func,slow,-354.5,-44176.7,-386.6,,,,
cts-5,6a26733,4_cts,func,slow,-75.9,-699.2,-79.8,,,,
cts-6,b06ce30,4_cts (tree only),func,slow,,,,,,,
cts-7,19f2c91,4_cts,func,slow,-42.3,-515.2,-2.4,,,9285.4,61479
cts-8,82972f3,4_cts,func,slow,-7.2,-13.4,14.2,,,9302.4,61511
route-1,82972f3,5_1_grt (detailed route stopped),func,slow,,,,0,18207,,
route-2,82972f3,6_final (sign-off),func,SS,-56.3,-424.3,14.1,0,0,9317.8,61705
route-2,82972f3,6_final (sign-off),func,TT,98.7,0.0,2.2,0,0,9317.8,61705
route-2,82972f3,6_final (sign-off),func,FF,162.6,0.0,-3.8,0,0,9317.8,61705
route-2,82972f3,6_final (sign-off),shift,SS,4477.2,0.0,-70.1,0,0,9317.8,61705
route-2,82972f3,6_final (sign-off),shift,TT,4529.5,0.0,-56.6,0,0,9317.8,61705
route-2,82972f3,6_final (sign-off),shift,FF,4560.4,0.0,-47.7,0,0,9317.8,61705
route-3,0d58dd3,eco 6_final (sign-off),func,SS,-13.1,-21.4,19.3,0,0,9347.3,62085
route-3,0d58dd3,eco 6_final (sign-off),func,TT,116.6,0.0,11.6,0,0,9347.3,62085
route-3,0d58dd3,eco 6_final (sign-off),func,FF,176.7,0.0,3.3,0,0,9347.3,62085
route-3,0d58dd3,eco 6_final (sign-off),shift,SS,4475.9,0.0,4.8,0,0,9347.3,62085
route-3,0d58dd3,eco 6_final (sign-off),shift,TT,4529.1,0.0,-0.8,0,0,9347.3,62085
route-3,0d58dd3,eco 6_final (sign-off),shift,FF,4559.8,0.0,1.9,0,0,9347.3,62085
place-7,2ef62e1,3_5_place_dp (setup repair's last line),func,slow,-141.4,,,,,,
route-4,67f0faa,3_place (setup repair's last line),func,slow,-20.5,-13427.5,,,,,
route-4,67f0faa,4_cts (setup repair's last line),func,slow,-36.6,-18417.4,,,,,
route-4,67f0faa,5_1_grt (global route),func,slow,,,,0,,,
route-5,23827f4,5_1_grt (global route),func,slow,1.5,,,0,,,
route-5,23827f4,6_final of the flow (ECO's extracted view),func,slow,-12.8,-12.8,8.8,,,,
route-5,ae748a5,eco 6_final (sign-off),func,SS,15.4,0.0,18.5,0,16212,9327.4,61527
route-5,ae748a5,eco 6_final (sign-off),func,TT,123.4,0.0,10.9,0,16212,9327.4,61527
route-5,ae748a5,eco 6_final (sign-off),func,FF,161.5,0.0,4.1,0,16212,9327.4,61527
route-5,ae748a5,eco 6_final (sign-off),shift,SS,4416.1,0.0,15.9,0,16212,9327.4,61527
route-5,ae748a5,eco 6_final (sign-off),shift,TT,4495.9,0.0,10.9,0,16212,9327.4,61527
route-5,ae748a5,eco 6_final (sign-off),shift,FF,4541.7,0.0,4.1,0,16212,9327.4,61527
route-6,d31019c,eco 5_3_eco_routed (route pass's extracted view),func,slow,9.1,0.0,16.2,,0,,
route-6,189f359,eco 6_final (sign-off),func,SS,13.9,0.0,16.2,0,0,9327.7,61528
route-6,189f359,eco 6_final (sign-off),func,TT,119.7,0.0,8.9,0,0,9327.7,61528
route-6,189f359,eco 6_final (sign-off),func,FF,158.4,0.0,4.2,0,0,9327.7,61528
route-6,189f359,eco 6_final (sign-off),shift,SS,4416.6,0.0,16.2,0,0,9327.7,61528
route-6,189f359,eco 6_final (sign-off),shift,TT,4496.4,0.0,8.9,0,0,9327.7,61528
route-6,189f359,eco 6_final (sign-off),shift,FF,4542.0,0.0,4.2,0,0,9327.7,61528
route-7,6684b8f,6_final (flow),func,slow,3.6,0.0,2.5,,,,
route-7,6684b8f,6_final (flow),func,fast,225.7,0.0,-13.6,,,,
route-8,bb3b015,eco 6_final (sign-off),func,SS,15.8,0.0,16.8,0,0,9274.2,61510
route-8,bb3b015,eco 6_final (sign-off),func,TT,167.3,0.0,8.1,0,0,9274.2,61510
route-8,bb3b015,eco 6_final (sign-off),func,FF,231.1,0.0,2.8,0,0,9274.2,61510
route-8,bb3b015,eco 6_final (sign-off),shift,SS,4441.0,0.0,16.8,0,0,9274.2,61510
route-8,bb3b015,eco 6_final (sign-off),shift,TT,4515.6,0.0,8.1,0,0,9274.2,61510
route-8,bb3b015,eco 6_final (sign-off),shift,FF,4558.3,0.0,2.8,0,0,9274.2,61510
route-9,c0d9554,6_final (flow),func,fast,244.2,0.0,-0.1,,,,
route-9,c0d9554,eco 6_final (sign-off),func,SS,17.0,0.0,22.0,0,0,9270.1,61451
route-9,c0d9554,eco 6_final (sign-off),func,TT,165.1,0.0,12.7,0,0,9270.1,61451
route-9,c0d9554,eco 6_final (sign-off),func,FF,235.3,0.0,1.2,0,0,9270.1,61451
route-10,ea38273,6_final (flow),func,slow,-8.0,-8.0,7.1,,,,
route-10,ea38273,6_final (flow),func,fast,240.0,0.0,4.4,,,,
route-10,ea38273,eco 6_final (sign-off),func,SS,17.9,0.0,24.6,0,0,9303.0,61790
route-10,ea38273,eco 6_final (sign-off),func,TT,165.0,0.0,16.7,0,0,9303.0,61790
route-10,ea38273,eco 6_final (sign-off),func,FF,236.1,0.0,6.5,0,0,9303.0,61790
route-10,ea38273,eco 6_final (sign-off),shift,SS,4432.0,0.0,8.7,0,0,9303.0,61790
route-10,ea38273,eco 6_final (sign-off),shift,TT,4507.1,0.0,8.0,0,0,9303.0,61790
route-10,ea38273,eco 6_final (sign-off),shift,FF,4550.8,0.0,5.4,0,0,9303.0,61790
route-11,45bf09e,eco 6_final (sign-off),func,SS,6.9,0.0,21.4,0,0,9418.5,62937
route-11,45bf09e,eco 6_final (sign-off),func,TT,172.8,0.0,14.8,0,0,9418.5,62937
route-11,45bf09e,eco 6_final (sign-off),func,FF,241.0,0.0,3.9,0,0,9418.5,62937
route-11,45bf09e,eco 6_final (sign-off),shift,SS,4447.1,0.0,3.1,0,0,9418.5,62937
route-11,45bf09e,eco 6_final (sign-off),shift,TT,4520.2,0.0,0.6,0,0,9418.5,62937
route-11,45bf09e,eco 6_final (sign-off),shift,FF,4562.2,0.0,-6.1,0,0,9418.5,62937
route-13,e19b6d7,eco 6_final (sign-off),func,SS,0.6,0.0,27.9,0,0,9413.9,62835
route-13,e19b6d7,eco 6_final (sign-off),func,TT,164.0,0.0,17.0,0,0,9413.9,62835
route-13,e19b6d7,eco 6_final (sign-off),func,FF,234.4,0.0,5.5,0,0,9413.9,62835
route-13,e19b6d7,eco 6_final (sign-off),shift,SS,4433.2,0.0,5.5,0,0,9413.9,62835
route-13,e19b6d7,eco 6_final (sign-off),shift,TT,4506.3,0.0,4.3,0,0,9413.9,62835
route-13,e19b6d7,eco 6_final (sign-off),shift,FF,4549.5,0.0,2.5,0,0,9413.9,62835
route-16,df248f1,5_1_grt (global route),func,SS,13.3,0.0,,0,,,
route-16,df248f1,base 6_final (ECO setup pass before),func,SS,-27.2,-86.2,16.9,0,0,,
route-16,d27aab3,eco 6_final (sign-off),func,SS,7.8,0.0,16.9,0,0,9384.6,62457
route-16,d27aab3,eco 6_final (sign-off),func,TT,141.8,0.0,13.4,0,0,9384.6,62457
route-16,d27aab3,eco 6_final (sign-off),func,FF,214.0,0.0,7.3,0,0,9384.6,62457
route-16,d27aab3,eco 6_final (sign-off),shift,SS,4420.7,0.0,16.9,0,0,9384.6,62457
route-16,d27aab3,eco 6_final (sign-off),shift,TT,4499.9,0.0,13.4,0,0,9384.6,62457
route-16,d27aab3,eco 6_final (sign-off),shift,FF,4546.8,0.0,6.9,0,0,9384.6,62457
route-17,f3cfa1c,eco 6_final (sign-off),func,SS,0.8,0.0,24.6,0,0,9588.2,62822
route-17,f3cfa1c,eco 6_final (sign-off),func,TT,140.9,0.0,12.8,0,0,9588.2,62822
route-17,f3cfa1c,eco 6_final (sign-off),func,FF,195.1,0.0,5.2,0,0,9588.2,62822
route-17,f3cfa1c,eco 6_final (sign-off),shift,SS,4429.6,0.0,24.6,0,0,9588.2,62822
route-17,f3cfa1c,eco 6_final (sign-off),shift,TT,4512.1,0.0,12.8,0,0,9588.2,62822
route-17,f3cfa1c,eco 6_final (sign-off),shift,FF,4558.9,0.0,5.2,0,0,9588.2,62822
route-18,ae97a83,eco 6_final (sign-off),func,SS,3.2,0.0,24.3,0,0,9589.3,62829
route-18,ae97a83,eco 6_final (sign-off),func,TT,140.7,0.0,12.5,0,0,9589.3,62829
route-18,ae97a83,eco 6_final (sign-off),func,FF,195.0,0.0,4.8,0,0,9589.3,62829
route-18,ae97a83,eco 6_final (sign-off),shift,SS,4425.0,0.0,24.3,0,0,9589.3,62829
route-18,ae97a83,eco 6_final (sign-off),shift,TT,4504.8,0.0,12.5,0,0,9589.3,62829
route-18,ae97a83,eco 6_final (sign-off),shift,FF,4546.1,0.0,4.8,0,0,9589.3,62829
route-19,307b7c2,4_1_cts (stopped: tree target 352.1 ps),func,SS,,,,,,,
route-19,b9b0eb0,5_route (flow's final),func,SS,-46.6,-923.7,-0.4,0,0,,
route-19,b9b0eb0,eco 5_3_eco_routed (swap check failed: 4 slew violations),func,SS,2.6,0.0,12.1,0,0,,
route-19,11fba18,eco 6_final (sign-off),func,SS,2.8,0.0,29.5,0,0,9559.2,62329
route-19,11fba18,eco 6_final (sign-off),func,TT,138.4,0.0,13.9,0,0,9559.2,62329
route-19,11fba18,eco 6_final (sign-off),func,FF,210.6,0.0,5.6,0,0,9559.2,62329
route-19,11fba18,eco 6_final (sign-off),shift,SS,4428.9,0.0,14.8,0,0,9559.2,62329
route-19,11fba18,eco 6_final (sign-off),shift,TT,4506.9,0.0,12.2,0,0,9559.2,62329
route-19,11fba18,eco 6_final (sign-off),shift,FF,4546.6,0.0,5.6,0,0,9559.2,62329
