DESIGN tcr_lane ;
END DESIGN
