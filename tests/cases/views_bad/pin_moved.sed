/^  PIN dma1_tvalid$/,/^  END dma1_tvalid$/{
  s/LAYER M[0-9]* ;/LAYER M4 ;/
  s/RECT .*/RECT  0 60.3 0.069 60.332 ;/
}
/^  PIN phy2_psdu_last$/,/^  END phy2_psdu_last$/d
/^    LAYER M8 ;$/,/^     RECT /d
