8e5974c0514894e711bd55969918aa672a52d4af010532d9c19b276411cbe0eb  build/readout_router/final.def
caabc6e7219899ecdd15e5a3012fa1d01a1ec7242b50b730212b984f7d9d667e  build/station_queue/final.def
