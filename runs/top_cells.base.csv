# Written by scripts/cell_census.py from the DEF of design binner, 861,286 components
section,class,cells
partitions,bin_engine,8
synthesized,logic,12345
synthesized,scan flops,8148
synthesized,flops without scan,2
synthesized,clock gates,229
added by the layout,logic remapped by timing repair,25
added by the layout,tie cells,31
clock tree,leaf buffers,253
clock tree,root and branch buffers,287
clock tree,partition trunk,13
clock tree,delay stages,19
hold buffers,scan hop between top flops,2949
hold buffers,scan port (scan_in),1
hold buffers,functional: AXI slices to settings copy,6710
hold buffers,functional: other,633
hold buffers,port input to a top register,1644
hold buffers,partition output to a top register,58
hold buffers,port: render ports,444
hold buffers,port: scan,12
hold buffers,partition pin: scan,5
hold buffers,other: mixed endpoints,1
repeaters,return stream,4361
repeaters,broadcast,962
repeaters,render ports,358
repeaters,spill,2373
repeaters,scan,1435
repeaters,AXI,1161
repeaters,configuration and status,1937
repeaters,other: Gaussian input and quantizer,2319
repeaters,other: resets,53
fixed repeaters,render ports,360
fixed repeaters,scan ports,192
port buffers,input,424
port buffers,output,413
physical only,row ends,8896
physical only,taps,2025
total,"cells, fillers left out",61086
total,without the partitions (the flow's count),61078
left out,filler cells,800200
