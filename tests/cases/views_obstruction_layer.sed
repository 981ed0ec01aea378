# Obstruct a corner of the first via layer, which is no routing layer
/^  OBS$/a\
    LAYER V1 ;\
      RECT 0 0 1 1 ;
