../floorplan_bad/final.def