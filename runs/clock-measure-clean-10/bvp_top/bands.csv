level,mode,slack_from_ps,slack_below_ps,endpoints,register_pairs,with_hold_buffers,hold_buffers
bvp_top,func,-inf,0,0,0,0,0
bvp_top,func,0,5,0,0,0,0
bvp_top,func,5,10,168,2,160,233
bvp_top,func,10,15,842,15,810,1470
bvp_top,func,15,20,698,428,271,433
bvp_top,func,20,inf,9565,9221,20,36
bvp_top,shift,-inf,0,0,0,0,0
bvp_top,shift,0,5,0,0,0,0
bvp_top,shift,5,10,168,2,160,233
bvp_top,shift,10,15,842,15,810,1470
bvp_top,shift,15,20,698,428,271,433
bvp_top,shift,20,inf,9567,9221,20,36
