s/-edges {1 2 9}/-edges {1 2 3}/
