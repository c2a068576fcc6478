violation type: Metal Spacing
	srcs: net:no_such_net net:VSS 
	bbox = ( 10.1, 12.2 ) - ( 10.2, 12.3 ) on Layer M2
