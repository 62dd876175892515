../floorplan_bad/place.def