../floorplan_bad/floorplan.def