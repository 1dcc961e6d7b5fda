# a flow setting that lets signals onto M8, which the floorplan check must refuse
set max_routing_layer M8
