violation type: Metal Spacing
	srcs: net:_018_ net:VSS 
	bbox = ( 10.1, 12.2 ) - ( 10.2, 12.3 ) on Layer M2
