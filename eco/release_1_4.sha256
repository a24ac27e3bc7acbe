76d2b32148d0794a0b7f7c46f82aa5a5f14281c830e11d72ed25191a9c051851  prstx/final/prstx.def
168cc9c818eea8066e389874594e5813eed94ed4ae7084375518f30029f6a990  prstx/final/prstx.gds
39a6e7ef006f70b00df66dc5dc4197ef8477d0551dcd05aefda2ca167105c015  prstx_lane/final/prstx_lane.gds
