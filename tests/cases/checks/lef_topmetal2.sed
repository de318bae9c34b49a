/^  OBS/a\
    LAYER TopMetal2 ;\
     RECT  100 100 200 200 ;
